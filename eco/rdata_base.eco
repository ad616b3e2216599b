use spare_1_28 AND2x2_ASAP7_75t_R "nearest free AND2x2 to the result select gate _41189_ and the access_we flop, 4 um east of them in island 1"
use spare_1_12 NAND2x1_ASAP7_75t_R "free NAND2x1 8 um east of the trial select gate _41192_ in island 1, 0.4 um further than spare_1_11 but on the same tie nets as spare_1_28"
create rdata_read_enable "a read outside DECODE (not DECODE and not access_we), from spare_1_28"
create rdata_read_enable_n "its inverse, from spare_1_12"
disconnect spare_1_28/A spare_1_low1 "free the spare input from its tie net"
disconnect spare_1_28/B spare_1_low2 "free the spare input from its tie net"
disconnect spare_1_12/A spare_1_low1 "free the spare input from its tie net"
disconnect spare_1_12/B spare_1_low2 "free the spare input from its tie net"
connect spare_1_28/A _11854_ "not DECODE, from the inverter _41185_"
connect spare_1_28/B _07633_ "QN of u_regs.u_file.access_we, high for a read"
connect spare_1_28/Y rdata_read_enable "drive the new net"
connect spare_1_12/A _11854_ "not DECODE"
connect spare_1_12/B _07633_ "QN of access_we"
connect spare_1_12/Y rdata_read_enable_n "drive the new net"
disconnect _41189_/C _11854_ "the result select AND3 (rst_clk, not trial_ack, not DECODE) gives up not DECODE"
connect _41189_/C rdata_read_enable "and takes it qualified by a read, so the acknowledge of a write selects no result data"
disconnect _41192_/A _11853_ "the trial select OR3 (its output low selects trial data) gives up DECODE"
connect _41192_/A rdata_read_enable_n "and takes DECODE or a write, so the acknowledge of a write selects no trial data"
