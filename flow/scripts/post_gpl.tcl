# ============================================================================
# post_gpl.tcl : port registers, scan chains and supply pins
# ============================================================================
# The port registers move first, so that the chains are ordered by the
# places that the registers keep.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and timing-driven repair added cells since the power grid was
# built, so their supply pins are joined here.
global_connect
