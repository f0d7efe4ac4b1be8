# ============================================================================
# mcs_qsched.toml : sign-off configuration of the queue-scheduler partition
# ============================================================================
include = "signoff/mcs_qsched.limits.toml"
design  = "designs/mcs_qsched.json"
patience = 3

[files]
synth = "build/mcs_qsched/results/asap7/mcs_qsched/base/1_2_yosys.v"
odb   = "build/mcs_qsched/results/asap7/mcs_qsched/base/6_final.odb"
gds   = "build/mcs_qsched/results/asap7/mcs_qsched/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mcs_qsched/mcs_qsched.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mcs_qsched/mcs_qsched.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_qsched/mcs_qsched.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"
