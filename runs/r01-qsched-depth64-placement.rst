.. ============================================================================
.. r01-qsched-depth64-placement.rst : first placement of the queue scheduler
.. ============================================================================

r01 Queue scheduler at 64 entries, first placement
===================================================

The first synthesis of mcs_qsched, at the planned QUEUE_DEPTH of 64, gave far
more cells than the plan's 22,000. The flow sized the partition from it at 52%
and placed it at 90 um of height.

The placed report read::

    cells (no taps)              41349
    flops                        7265
    core area                    16305.2 um2 (185.81 x 87.75 um)
    utilisation                  50.21%
    setup WNS                    0.000 ns

The scheduler core alone synthesized to 43,794 generic cells at 64 entries and
32,339 at 48. The entries (about 340 cells each) and the triangular age matrix
make most of it, and both shrink with the depth. Of the allowed 48 to 64, 48
comes nearest the planned size, so QUEUE_DEPTH was set to 48.

========================= ============= =============
Figure                    64 entries    48 entries
========================= ============= =============
synthesized cells         41,149        33,714
flops                     7,265         5,874
partition width at 90 um  181.6 um      154.6 um
setup WNS at placement    0.000 ns      0.000 ns
========================= ============= =============

Even at 48 entries the five partitions would stretch the die to about 750 um
at 117 um of height, 6.4 to 1 against the required 5 to 1. The partition row
was therefore raised from 90 um to 102.6 um, which brings the die back to
about 5.1 to 1. Timing was not the limit: setup met at both depths,
though the nominate outputs met with no margin.
