include = ["signoff/chub_cde.limits.toml", "signoff/parts/chub_cde_final.toml"]

# The lane's hand-off views, and the lane run whose power each copy counts with; an early run before
# routing reads the placed lane's views instead.
[vars]
lane_views = "build/cde_lane/views"
lane_report = "build/signoff/cde_lane/report.json"

# POWER WINDOW
# Power, and the static drop that it feeds, are taken over the scan: from the locked bench's scan start
# to its last hand-off beat in the workload run, when the engine and all four lanes work. The whole
# bring-up, mostly trial loading at the register clock with the datapath's gates closed, is the
# bring-up run's (signoff/LEVEL_bringup.toml).
[power]
from_ns = "scan_start_ns"
to_ns = "scan_end_ns"

# GOALS
# Power over the scan at TT, at release 1.3's figure over the same window, rounded up in the fourth
# decimal (145.176 mW in runs/power_scan_1_3.rst; 62.10 mW over the whole run).
[[goal]]
figure = "power_mw"
max = 145.1756
