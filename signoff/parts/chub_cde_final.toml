# The final revision's sign-off configuration, shared by the scan-window run (signoff/chub_cde_final.toml)
# and the whole-run bring-up energy run (signoff/chub_cde_final_bringup.toml), which differ only in the power
# window and in the lane run whose power each lane copy counts with ($lane_report).

# The final revision: the base's RTL and bench with the patches of eco/ (make final-source), laid out as an
# ECO on the base's placed top with the base's lanes.
design = "build/final/design.json"

[files]
synth = "build/chub_cde_final/synth/chub_cde.v"
def = "build/chub_cde_final/6_final.def"
gds = "build/chub_cde_final/6_final.gds"

# FROZEN
# The die floorplan is frozen: the final revision keeps the base's outline, pins and pin order.
[frozen]
start = "build/chub_cde/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "both revisions fit the same die floorplan, with the same outline and pins"

# GOALS
# The top's own logic with the drop: the base's 33,339 logic cells at the outline's freeze and the drop's
# 3,500. The base synthesizes to 33,585 in release 1.1 (33,779 in 1.0), which leaves the drop 3,254.
[[goal]]
figure = "logic_cells"
max = 36839

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chub_cde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chub_cde_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "cde_lane"
lef = "$lane_views/cde_lane.lef"
gds = "build/cde_lane/6_final.gds"
lib = { slow = "$lane_views/cde_lane_SS.lib", typical = "$lane_views/cde_lane_TT.lib", fast = "$lane_views/cde_lane_FF.lib" }
report = "$lane_report"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each asynchronous reset enters its own domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.req_held*"]
gated_by = ["u_regs.u_file.u_reg_reset_sync.q*"]
reason = "the register request crosses from reg_clk to clk through a two-flop synchronizer, cleared by the clk copy of the register reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_file.access_ack*"]
gated_by = ["u_reg_reset.g_distribute.rst_n_q*"]
reason = "the acknowledge returns from clk to reg_clk through a two-flop synchronizer, cleared by the register reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset.g_distribute.rst_n_q*", "u_clk_reset.g_distribute.rst_n_q*"]
reason = "each domain's reset, from its distribution register, is copied into the other domain for the crossing's own handshake rules"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.we_held*", "u_regs.u_port.addr_held*", "u_regs.u_port.wdata_held*"]
reason = "direction, address and data are held by the protocol and loaded on the clk side only by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.access_rdata*"]
reason = "read data is held while the acknowledge is high and loaded on the reg_clk side only by the synchronized acknowledge"

# CAPTURE TIMING
[[timing.offset]]
name = ["u_capture.u_buffer.u_macro"]
reason = "capture data enters the macro unregistered after a zero minimum input delay, so the macro's clock buffer hangs high in the tree and is sized on the capture paths' own slack, which clocks the macro ahead of the mean arrival and meets its hold time with no delay cells on the 128 data inputs"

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
