# ============================================================================
# pre_gpl.tcl : hold the scan enable out of timing-driven placement
# ============================================================================
# scan_en reaches every flop of the top, over the whole length of the die.
# The resizer inside timing-driven global placement stops on that net while
# the cells are still spread out (RSZ-2008), so the net is left untouched
# until global placement ends, and the resize step buffers it from the
# final positions.
set_dont_touch [get_nets scan_en]

# Unbuffered, the net would hold the worst slack of the design and take the
# placer's timing weights from every real path. Its paths are dropped for
# this session only: every signed-off mode holds scan_en by case analysis.
set_false_path -from [get_ports scan_en]
