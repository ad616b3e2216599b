include = "signoff/cde_lane.limits.toml"
design = "designs/cde_lane.json"

[files]
synth = "build/cde_lane/synth/cde_lane.v"
def = "build/cde_lane/6_final.def"
gds = "build/cde_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cde_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_lane_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# The lane's bench runs inside the top, so the top's own macros need their models here.
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# PORT BUDGETS
# Inputs come from registers of the top's fill unit, sequencer and scoring unit. The result outputs
# leave lane registers for the scoring unit's compare logic, which takes the larger share.
[[timing.port]]
name = ["clk", "fill_*", "ctl_*", "res_rd_req", "res_rd_addr*", "rst_n", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["res_busy", "res_done", "res_cost*", "res_rd_valid", "res_rd_data*"]
modes = ["func"]
output_ns = [0.0, 0.566]
load_ff = 10

# The chains reach the top's north-edge scan pins, which already hold half the period, over up to
# 200 um of the top's wire.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.660]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.660]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and the RTL ties the chain outputs low"

# COVERAGE
[[coverage.exclude]]
module = "cde_lane_control"
text = ["if (full[slot[0]]) begin"]
reason = "the sequencer starts a lane only after the fill's last write to its half, and the half's full flag is set on the edge that raises ctl_start, so the flag is always set when the lane enters WAIT"

[[coverage.exclude]]
module = "cde_lane_control"
text = ["default: begin"]
reason = "the state register only ever takes the six named codes, so the two spare codes of its three bits are never reached"
