.. ============================================================================
.. r07-partitions-new-outline.rst : partitions at the 102.6 um row
.. ============================================================================

r07 Partitions at the 102.6 um row, clock tree and routing
==========================================================

Both partitions were floorplanned again at 102.6 um of row height and taken
on through the clock tree. The SRAM clock pins were joined to the register
tree after it was built, and the constraints were read again before the
post-tree repair.

The flow's stage reports read::

    mcs_qsched, 4_cts     core 13678.7 um2 (136.19 x 100.44 um)   utilisation 53.08%
                          setup WNS slow -0.008 ns   TNS -0.046 ns   hold WNS slow 0.015 ns
    mcs_frontend, 5_1_grt core 8922.1 um2 (88.83 x 100.44 um)     utilisation 52.25%
                          setup WNS slow 0.014 ns    hold WNS slow 0.018 ns, fast 0.005 ns

The front end's global route had no overflow on any layer (M2 29%, M3 34%,
M4 13% of the resources used). Its detailed route took 3,241 s on the loaded
machine and ended clean after 19 iterations::

    detailedroute__route__drc_errors__iter:0  6187
    detailedroute__route__drc_errors__iter:3  4
    detailedroute__route__drc_errors          0

The front end then reached its GDS. The queue scheduler restarted from
synthesis on the reworked core and had not reached detailed routing when this
record was written. Neither partition has had a whole sign-off run yet.
