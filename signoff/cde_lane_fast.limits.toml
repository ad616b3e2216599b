kind = "block"
kit = "asap7"
cells = 52000                  # twice a lane's estimate of 26,000; synthesis is held within 1.5 times this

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
ir_drop_pct = 1.0              # a lane's share of 3% per rail; the top keeps 2%

[routing]                      # the specification's layers: a lane uses M1 to M5, its supply grid included
top_layer = "M5"
top_supply_layer = "M5"        # M6 and M7 over the lanes belong to the top

[power.macro_mw]               # 2 mW assumed for each SRAM macro
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.884              # 1.131 GHz, the 64 GBd grade: 1.06 GHz x 64 / 60
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"        # the 1.06 GHz grade's lane outline, 108.486 x 102.6 um
max = 11131
