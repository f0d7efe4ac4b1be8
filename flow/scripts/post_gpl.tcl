# ============================================================================
# post_gpl.tcl : scan chains and supply pins after global placement
# ============================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and timing-driven repair added cells since the power grid was
# built, so their supply pins are joined here.
global_connect
