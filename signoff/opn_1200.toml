# Operand network sign-off configuration, 1.2 GHz grade (release 2.0): the
# RTL of release 1.1 laid out anew in the outline of release 1.0

include = "signoff/opn_1200.limits.toml"
design = "build/grade_1200/design.json"
patience = 3

[files]
synth = "build/grade_1200/flow/1_synth.v"
def = "build/grade_1200/flow/final.def"
gds = "build/grade_1200/flow/final.gds"

# The block's constraints at the grade's clock, with the case analysis that
# the scan exit change adds for its held test mode registers
[[mode]]
name = "func"
sdc = ["flow/opn.sdc", "eco/scan_exit/opn_eco.sdc"]
vars = { OPN_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["flow/opn.sdc", "eco/scan_exit/opn_eco.sdc"]
vars = { OPN_GRADE = "1200" }

# Read the layout with the technology it was built on, cut to M7
[platform]
lef = ["build/platform/asap7_tech_m7.lef", "build/platform/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7sc7p5t_28_SL_1x_220121a.lef", "build/platform/fakeram7_256x34.lef"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

# Scan is stitched in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after the first global placement"

# Resets enter through two-flop synchronizers in every clock they reach
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized by opn_reset_sync in each domain"

# Request and acknowledge levels of the control port
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.request_level", "u_ctl.ack_level"]
gated_by = ["u_ctl.port_reset_req", "u_ctl.u_port_reset_sync.stage2", "u_ctl.u_port_request_sync.stage2"]
reason = "four-phase handshake levels, each through opn_sync, cleared by the control reset of its half"

# Status flags into the control clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.flags"]
gated_by = ["u_ctl.port_reset_req", "u_ctl.u_port_reset_sync.stage2"]
reason = "sticky flag levels, one opn_sync a bit, for ctl_irq, cleared by the control reset of the ctl_clk half"

# Control reset handshake between the two halves of the control port
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.port_reset_req", "u_ctl.u_port_request_sync.stage2"]
reason = "reset request of the ctl_clk half and reset of the clk half, four-phase levels, each through a two-flop synchronizer"

# Request held in ctl_clk registers until the acknowledge returns
[[crossing]]
scheme = "qualified"
from = ["u_ctl.request_op", "u_ctl.request_wdata"]
reason = "held stable from the request level until the synchronized acknowledge; the core samples them behind the synchronized request"

# Response held in clk registers until the request level falls
[[crossing]]
scheme = "qualified"
from = ["u_ctl.response_err", "u_ctl.response_rdata"]
reason = "held stable from the acknowledge level until the request falls; the port samples them behind the synchronized acknowledge"

# Power from the workload's measured window, run at the grade's clock
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
