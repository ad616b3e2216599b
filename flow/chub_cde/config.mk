export DESIGN_NAME = chub_cde
export MEMORIES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export BLOCKS = cde_lane
export BLOCK_LEFS = build/cde_lane/abstract/cde_lane.lef
export BLOCK_LIBS = build/cde_lane/abstract/cde_lane_CORNER.lib

# FLOORPLAN
# The core is exactly two lanes and one channel tall. The width gives the
# top's own logic 46% of the area left beside the lane array and the macros.
export CORE_WIDTH = 340.362
export CORE_HEIGHT = 210.6
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.62
export LANE_CHANNEL = 5.0
export LANE_HALO = 0.27
export EAST_STRIP = 8.64
export TAP_DISTANCE = 25
# The register block's fence is sized for its cells at about half density.
export REGISTER_SPAN = 0.58
export REGISTER_DEPTH = 13.5
export TARGET_UTILIZATION = 46
export FINAL_UTILIZATION = 56
export FINAL_EXTRA_CELLS = 3500

# SPARE CELLS
# Fourteen islands of 33 spares, about 1.4% of the top's logic cells: two
# beside the register block, five in the engine, four among the spectrum
# stores and three in the east strip (x,y in um).
export SPARE_ISLANDS = 40,203 64,203 20,185 55,185 88,185 35,150 80,150 28,110 28,65 28,20 55,60 337,35 337,107 337,180

# PINS
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# POWER GRID
# The top's cells sit in channels 14 um wide between the memory columns, so
# its M5 straps are twice as dense as the lane's, which keeps every rail
# within 2.7 um of a strap. The M7 straps are the supply pins.
# Each lane's current leaves its M5 pins at the M6 landings, and the east
# lanes' pins lie half a pitch from the M7 straps of their rail. With one M6
# pair every 10.8 um, the scan's current ran up to 5.4 um along the lanes'
# 0.216 um pins and along M6 to M7 (3.2% of drop at u_lane3 over the scan).
# M6 pairs every 5.4 um halve both runs and put a pair on each lane's middle
# row (runs/grid_scan.rst).
export PDN_PIN_LAYER = M7
export PDN_M5_WIDTH = 0.216
export PDN_M5_SPACING = 0.096
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 2.7
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 2.7
# A VSS strap on the core's north edge (210.6 um above the core's south
# edge), where release 1.3's north pair put it, keeps the VSS pins' north
# ends (flow/pdn.tcl): the tool draws it as the second of two straps this
# far apart.
export PDN_M6_NORTH_VSS = 105.3
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.096
export PDN_M7_PITCH = 10.8
export PDN_M7_OFFSET = 5.4

# PLACEMENT
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = 12
export SCAN_CHAIN_LIMIT = 800
export SCAN_CLUSTER_GAP = 40
export SCAN_NOT_LAST = *.meta*
export SCAN_LANE_FIRST = 12
export SCAN_LANE_CHAINS = 6
# The reg_clk flops form chain 0, whose ports the constraints time on reg_clk.
export SCAN_FIRST_CLOCK = reg_clk
