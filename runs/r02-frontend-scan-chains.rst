.. ============================================================================
.. r02-frontend-scan-chains.rst : front-end chain count from the first synthesis
.. ============================================================================

r02 Front end, chain count and first placement
==============================================

The front end synthesized to 18,554 cells and 5,310 flops, about 2,560 of them
in the write-beat buffer. With the ten scan ports first planned the chains
would hold 531 flops, and the stitching script stopped::

    [ERROR FLW-0923] scan_stitch.tcl: 5310 flops need chains of 531, over 400

A copy with 14 chains placed at 52.93% in 93.2 x 90 um with setup WNS
+0.074 ns. The worst paths start at the bist_mode port, which drives the
collar selects directly, so that the case analysis of each mode reaches them::

    slack ns levels start      end
    0.074    11     bist_mode  u_miss_table.filled_count[3]/D
    0.079    8      bist_mode  u_lookup.set_valid[112]/D

The front end now has 16 scan ports (332 flops a chain at 5,310 flops), and the
top's own 2,116 flops take 8, so the block has 104 scan ports.
