# The bring-up energy run: the same layout and configuration as signoff/chub_cde.toml, with power taken over
# the whole workload run (trial loading and the scan). Only its power and drop figures are used.
include = ["signoff/chub_cde.limits.toml", "signoff/parts/chub_cde.toml"]

[vars]
lane_views = "build/cde_lane/views"
lane_report = "build/signoff/cde_lane_bringup/report.json"
