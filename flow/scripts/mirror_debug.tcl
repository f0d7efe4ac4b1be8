# ============================================================================
# mirror_debug.tcl : the mirroring step's candidates and moves in the log
# ============================================================================
# A trial's PRE_CTS_TCL (flow/tree_trial.sh, record r20): the detailed
# placer's mirroring step then logs each candidate in the order it takes
# them and each instance it mirrors. The flow itself never reads it.
set_debug_level DPL opt_mirror 1
