# The bring-up energy run: the same layout and configuration as signoff/cde_lane.toml, with power taken over
# the whole workload run (trial loading and the scan). Only its power and drop figures are used.
include = ["signoff/cde_lane.limits.toml", "signoff/parts/cde_lane.toml"]
