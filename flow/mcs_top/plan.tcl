# ============================================================================
# plan.tcl : partition row and pin plan of the top level
# ============================================================================

# ---------------------------------------------------------------- partitions
# West to east from the edge margin, on top of the south strip. Each entry
# names the channel that follows it to the east.
set partition_row {
  u_qsched0  MY pair
  u_qsched1  R0 frontend
  u_frontend R0 frontend
  u_qsched2  MY pair
  u_qsched3  R0 none
}

# ---------------------------------------------------------------- pins
# The queue schedulers' chains leave their south edges and run west through
# the south strip, so their scan ports are in that strip.
set queue_scan_ports {}
for {set chain 0} {$chain < 80} {incr chain} {
  lappend queue_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# edge, layers, span, ports. A span is {INSTANCE FROM TO} in fractions of the
# instance's width from its west side, or {STRIP FROM TO} in fractions of a
# strip's height on the west edge. A port takes the first group that names
# it, by name or pattern, and the ports of a group keep their order.
set pin_groups [list \
  north {M5}    {u_frontend 0.49 0.51}  {clk} \
  south {M5}    {u_qsched0 0.90 0.99}   {dfi0_cmd_*} \
  south {M5}    {u_qsched1 0.01 0.10}   {dfi1_cmd_*} \
  south {M5}    {u_qsched2 0.90 0.99}   {dfi2_cmd_*} \
  south {M5}    {u_qsched3 0.01 0.10}   {dfi3_cmd_*} \
  south {M5}    {u_qsched0 0.01 0.99}   {dfi0_*} \
  south {M5}    {u_qsched1 0.01 0.99}   {dfi1_*} \
  south {M5}    {u_qsched2 0.01 0.99}   {dfi2_*} \
  south {M5}    {u_qsched3 0.01 0.99}   {dfi3_*} \
  south {M5}    {u_frontend 0.40 0.60}  {dfi_*} \
  north {M5}    {u_frontend 0.01 0.99}  {fab_*} \
  north {M5}    {u_frontend 1.07 1.30}  {rdc_*} \
  west  {M4 M6} {south_strip 0.05 0.95} [concat $queue_scan_ports scan_en test_mode] \
  west  {M4 M6} {north_strip 0.05 0.95} {scan_* ring_* rst_n} \
]

# Ports that lie straight across from the partition pin that their port
# register faces, so that the register sits between the two. The rest of a
# group keeps its order between them.
set pin_followers {
  dfi0_wrdata        u_qsched0  wr_data
  dfi0_wrdata_valid  u_qsched0  wr_valid
  dfi1_wrdata        u_qsched1  wr_data
  dfi1_wrdata_valid  u_qsched1  wr_valid
  dfi2_wrdata        u_qsched2  wr_data
  dfi2_wrdata_valid  u_qsched2  wr_valid
  dfi3_wrdata        u_qsched3  wr_data
  dfi3_wrdata_valid  u_qsched3  wr_valid
  fab_req_valid      u_frontend req_valid
  fab_req_cmd        u_frontend req_cmd
  fab_req_ready      u_frontend req_ready
  fab_wdat_valid     u_frontend wdat_valid
  fab_wdat_data      u_frontend wdat_data
  fab_wdat_ready     u_frontend wdat_ready
}

# Least distance between pins on one layer, in tracks. The west edge holds
# about 320 pins in 25 um of strip, which takes every track of two layers.
set pin_min_tracks {north 2 south 2 west 1}
