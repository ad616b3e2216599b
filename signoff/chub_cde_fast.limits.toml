kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000; synthesis is held within 1.5 times this

[[corner]]
name = "SS"                    # 0.63 V, 100 C
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                    # hold is also checked here
role = "fast"

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; a lane keeps 1%

[routing]                      # the specification's layers: the top uses M1 to M7, its supply grid included
top_layer = "M7"
top_supply_layer = "M7"        # M8 and above belong to the chip's grid, which feeds the top's M7 straps

[power.macro_mw]               # 2 mW assumed for each SRAM macro of the top; each lane counts with its own run
fakeram_256x128 = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.884              # 1.131 GHz, the 64 GBd grade: 1.06 GHz x 64 / 60
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0               # register clock, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["cap_*"]               # capture port, west edge; the front end keeps its share, 615 ps x 0.884 / 0.943
modes = ["func"]
input_ns = [0.0, 0.577]
output_ns = [0.0, 0.577]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ho_*"]                # hand-off port, east edge; 380 ps x 0.884 / 0.943
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_*"]               # register port, north edge, on reg_clk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                   # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                   # scan, test and reset ports in functional mode
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_scan_cycles"   # from the workload's 'FIGURE scan_cycles N'
max = 70000

[[goal]]
figure = "die_area_um2"        # the 1.06 GHz grade's outline, 344.682 x 214.92 um, for both revisions
max = 74080
