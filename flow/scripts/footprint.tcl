# ============================================================================
# footprint.tcl : macros, then the pins that must avoid them
# ============================================================================
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
