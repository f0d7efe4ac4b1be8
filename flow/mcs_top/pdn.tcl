# ============================================================================
# pdn.tcl : top-level power grid, rails, M7 straps and M8/M9 mesh
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails in the strips and channels, M7 straps over the whole block and the
# M8/M9 mesh, whose M9 straps are the block's supply pins. The M7 pitch of
# 4.32 um puts a strap of each net on every row of the 5 um rows beside the
# front end.
#
# Nearly all of the current is the partitions', which enters their M6
# straps from the M7 straps and reaches M7 from the M8 straps. M8 straps
# 10 um apart put one of each net under every 16 um bump pad, whose feed
# points would otherwise reach M8 only along the thin M9 strap. The M9
# straps carry the bump plan and stay as they are.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10   -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 10.9  -pitch 25   -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
# The rails' stacks up to the 0.544 um M7 straps: pdngen's default V6 array
# there stands 34 nm apart against the deck's 45 nm (V6.S.1-2-3), hence the
# cut pitch. Two columns a stack keep each M3 to M5 landing near 0.1 um long
# in place of 0.5 um, which gives the rows' pin access about ten more M3
# tracks (0.036 um pitch) at every rail crossing. A stack passes through one
# V5 cut either way, so its resistance stays as it was.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default cut pitch between M8 and M9 breaks the deck's via rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- partitions
# The partitions' supply pins are their M6 straps, which the M7 straps cross.
# pdngen's default V6 arrays are too dense for the deck, hence the cut pitch.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {mcs_qsched mcs_frontend} -orient {R0 MY}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
