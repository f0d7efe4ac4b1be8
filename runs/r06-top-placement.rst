.. ============================================================================
.. r06-top-placement.rst : first placements of the top level
.. ============================================================================

r06 Top level, first placements
===============================

The top was floorplanned around the partitions' abstracts, taken from their
placed databases, with u_qsched0 and u_qsched2 mirrored and the channels of
the plan. Its own 2,116 flops sit in the strips and the pair channels.

The first placement missed setup by 0.297 ns (TNS -184.7 ns). Every failing
path started at the scan_en port::

    slack ns levels start    end
    -0.297   7      scan_en  u_qsched3/scan_en
    -0.280   7      scan_en  u_qsched2/scan_en
    -0.215   11     scan_en  dfi3_wrdata[184]$_DFF_P_/SE

The flow reads the constraints with scan_en free, so that one run repairs the
shift paths too, and then times scan_en as a functional input with half a
clk period. Spreading it from the west edge over 700 um of die to every
partition and to 2,116 scan flops does not fit in 0.55 ns, and in no
signed-off mode does it have to. In func and bist scan_en is held by case
analysis, and in shift the clock is 10 ns. The scan ports now carry 4 ns, the
shift budget, in every mode. A multicycle of nine clk periods at speed holds
that budget on the clk chains' port paths. This is the one exception of its
kind and is listed for proof with the shift simulation, which is still open.

====================== =============== ===============
Figure                 first placement second placement
====================== =============== ===============
setup WNS at SS        -0.297 ns       +0.126 ns
setup TNS              -184.663 ns     0.000 ns
hold WNS at SS         +0.011 ns       +0.011 ns
buffers                5,482           4,801
core                   669.7 x 127.4   697.2 x 127.4
====================== =============== ===============

The core grew with the partitions, whose widths were derived again at the
102.6 um row. The die of about 700 x 129.6 um is 5.4 to 1 (review finding C5,
listed as open). The top's own cells fill 1,408 um2, so the strips carry
mostly wiring and port registers.
