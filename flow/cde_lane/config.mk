export DESIGN_NAME = cde_lane
export MEMORIES = fakeram_256x64 fakeram7_64x256
export BLOCK_LEFS =
export BLOCK_LIBS =
export BLOCKS =

# FLOORPLAN
# The core is 372 rows tall, so that the die height is an odd multiple of half
# the M4 pitch and the east pins of a mirrored copy stay on the top's tracks.
export CORE_WIDTH = 106.326
export CORE_HEIGHT = 100.44
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.62
export TAP_DISTANCE = 25
export TARGET_UTILIZATION = 54

# SPARE CELLS
# Nine islands of 33 spares, about 1.1% of the lane's logic cells: two
# columns of three west of the store memory and one column of three under it
# (x,y in um).
export SPARE_ISLANDS = 20,17 53,17 90,10 20,51 53,51 90,28 20,85 53,85 90,46

# PINS
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# POWER GRID
export PDN_PIN_LAYER = M5
export PDN_M5_WIDTH = 0.216
export PDN_M5_SPACING = 0.096
export PDN_M5_PITCH = 10.8
export PDN_M5_OFFSET = 2.7

# PLACEMENT
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# SCAN
export SCAN_CHAINS = 6
export SCAN_CHAIN_LIMIT = 800
export SCAN_CLUSTER_GAP = 40
export SCAN_NOT_LAST = *.meta*
export SCAN_LANE_FIRST = 0
export SCAN_LANE_CHAINS = 0
