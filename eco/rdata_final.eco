use spare_2_28 AND2x2_ASAP7_75t_R "nearest free AND2x2 to the result select gate _41189_ and the access_we flop, 17 um south of them in island 2"
use spare_2_12 NAND2x1_ASAP7_75t_R "free NAND2x1 17 um south of the trial select gate _41192_ in island 2, 0.4 um further than spare_2_11 but on the same tie nets as spare_2_28"
create rdata_read_enable "the register reset released and no write (rst_clk and not access_we), from spare_2_28"
create rdata_read_enable_n "its inverse, from spare_2_12"
disconnect spare_2_28/A spare_2_low1 "free the spare input from its tie net"
disconnect spare_2_28/B spare_2_low2 "free the spare input from its tie net"
disconnect spare_2_12/A spare_2_low1 "free the spare input from its tie net"
disconnect spare_2_12/B spare_2_low2 "free the spare input from its tie net"
connect spare_2_28/A _11856_ "rst_clk, from the inverter _41187_ behind the register reset synchronizer"
connect spare_2_28/B _07633_ "QN of u_regs.u_file.access_we, high for a read"
connect spare_2_28/Y rdata_read_enable "drive the new net"
connect spare_2_12/A _11856_ "rst_clk"
connect spare_2_12/B _07633_ "QN of access_we"
connect spare_2_12/Y rdata_read_enable_n "drive the new net"
disconnect _41189_/A _11856_ "the result select AND3 (rst_clk, not trial_ack, not DECODE) gives up rst_clk"
connect _41189_/A rdata_read_enable "and takes it qualified by a read, so the acknowledge of a write selects no result data"
disconnect _41192_/B _07627_ "the trial select OR3 (its output low selects trial data) gives up the register reset synchronizer's QN"
connect _41192_/B rdata_read_enable_n "and takes a write as well, so the acknowledge of a write selects no trial data"
