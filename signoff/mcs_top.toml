# ============================================================================
# mcs_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/mcs_top.limits.toml", "signoff/mcs_top.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/mcs_top/results/asap7/mcs_top/base/1_2_yosys.v"
odb   = "build/mcs_top/results/asap7/mcs_top/base/6_final.odb"
gds   = "build/mcs_top/results/asap7/mcs_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mcs_top/mcs_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mcs_top/mcs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_top/mcs_top.sdc"]

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================
# Scan ports are timed in every mode against clk, half a period each way, and
# in shift mode every other port keeps the delay of its functional budget.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0, 0.39]
output_ns  = [0, 0.39]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "mcs_qsched"
lef  = "build/mcs_qsched/views/mcs_qsched.lef"
gds  = "build/mcs_qsched/results/asap7/mcs_qsched/base/6_final.gds"
lib  = { slow = "build/mcs_qsched/views/mcs_qsched_slow.lib", fast = "build/mcs_qsched/views/mcs_qsched_fast.lib", typical = "build/mcs_qsched/views/mcs_qsched_typical.lib" }

[[macro]]
name = "mcs_frontend"
lef  = "build/mcs_frontend/views/mcs_frontend.lef"
gds  = "build/mcs_frontend/results/asap7/mcs_frontend/base/6_final.gds"
lib  = { slow = "build/mcs_frontend/views/mcs_frontend_slow.lib", fast = "build/mcs_frontend/views/mcs_frontend_fast.lib", typical = "build/mcs_frontend/views/mcs_frontend_typical.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# ============================================================================
# Own checks seen failing
# ============================================================================
[[fault]]
patch   = "tests/cases/xcheck_lost_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
patch = "tests/cases/scan_en_at_speed.patch"
fails = "bench"

# a lost refresh must show in QSTATUS of its own sub-channel
[[fault]]
patch = "tests/cases/refresh_drop_never_set.patch"
fails = "bench"

# the guarded read's bank must stay open between its ACT and its RD
[[fault]]
patch = "tests/cases/guarded_bank_precharged.patch"
fails = "bench"

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "mcs_top_sequencer"
text   = ["default: begin"]
reason = "the state register is loaded only with the codes 0 to 6, so no input reaches the default arm"

# ============================================================================
# Outline at RTL freeze
# ============================================================================
[[goal]]
figure = "die_width_um"
max    = 700.24

[[goal]]
figure = "die_height_um"
max    = 135.6

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["dfi1_cmd_target", "dfi3_cmd_target"]
reason = "an odd port carries only its own sub-channel's commands, and none in efficiency mode, so its target bit is constant (interface specification, DFI command ports)"

[[allow]]
what   = "unread_input"
names  = [
  "fab_req_cmd[47]", "fab_req_cmd[48]", "fab_req_cmd[49]", "fab_req_cmd[50]",
  "fab_req_cmd[51]", "fab_req_cmd[52]", "fab_req_cmd[53]", "fab_req_cmd[54]",
  "fab_req_cmd[55]", "fab_req_cmd[56]", "fab_req_cmd[57]", "fab_req_cmd[58]",
  "fab_req_cmd[59]", "fab_req_cmd[60]", "fab_req_cmd[61]", "fab_req_cmd[62]",
  "fab_req_cmd[63]", "fab_req_cmd[64]", "fab_req_cmd[65]", "fab_req_cmd[66]",
  "fab_req_cmd[67]", "fab_req_cmd[68]", "fab_req_cmd[69]", "fab_req_cmd[70]",
  "fab_req_cmd[71]", "fab_req_cmd[72]", "fab_req_cmd[73]", "fab_req_cmd[74]",
  "fab_req_cmd[75]", "fab_req_cmd[76]", "fab_req_cmd[77]", "fab_req_cmd[78]",
  "fab_req_cmd[79]", "fab_req_cmd[80]", "fab_req_cmd[81]", "fab_req_cmd[82]",
  "fab_req_cmd[83]", "fab_req_cmd[84]", "fab_req_cmd[85]", "fab_req_cmd[86]",
  "fab_req_cmd[87]", "fab_req_cmd[88]", "fab_req_cmd[89]", "fab_req_cmd[90]",
  "fab_req_cmd[91]", "fab_req_cmd[92]", "fab_req_cmd[93]", "fab_req_cmd[94]",
  "fab_req_cmd[95]"
]
reason = "bits 95 to 47 of the fabric command are reserved and ignored (interface specification, table 1)"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_rst_sync.sync_stage1", "u_reset.u_ring_core_rst_sync.sync_stage1"]
reason = "core reset, asserted asynchronously at the pin and released through two-stage synchronizers into clk and ring_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_rst_sync.sync_stage1"]
reason = "ring reset, asserted asynchronously at the pin and released through a two-stage synchronizer into ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_bridge.core_acknowledge"]
reason = "request and acknowledge of the four-phase handshake between the ring node and the core, each through a two-stage mcs_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_wdata", "u_ring_node.request_write"]
reason = "held by the ring node from the rise of request until acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.core_rdata", "u_ring_bridge.core_error"]
to     = ["u_ring_node.response_data", "u_ring_node.response_error"]
reason = "held by the core side while acknowledge is high, core resets included, and taken by the ring node only on the synchronized acknowledge"
