.. ============================================================================
.. r13-top-lane-and-grid.rst : write-data lane, top grid and fabric hold
.. ============================================================================

r13 Write-data lane, top grid and fabric-input hold
===================================================

Run 17 took the top from synthesis to GDS on the partitions of runs 10 and 11
(their routed views, copied to a build root of its own), to try three fixes
for the misses of run 13 before the partitions were rebuilt. Timing,
electrical and clocks were read by sign-off on the routed database
(``5_route.odb``), and IR on ``6_final.odb``, with a configuration that
differs from signoff/mcs_top.toml only in its file paths. DRC and LVS were not
run on this database.

Write-data lane
---------------

Run 13 failed slew at the far end of the sector write-data lane::

    u_qsched0/sec_wdata[21]   0.3435 ns   limit 0.32 ns (SS)
    u_qsched0/sec_wdata[62]   0.3383 ns

Global placement had buffered each of the 256 lane nets alone, and the last
buffer of a bit drove up to 145 um of wire into u_qsched0. The top's
post-placement hook now removes those 1,256 buffers and gives every bit a
west and an east chain of BUFx6f repeaters, the first 2 um from the bit's
front-end pin and then one every 100 um, in a band of the north strip of its
own (specification, section 7.5, which derives the spacing). Placement
repair added no buffer to the lane.

IR drop
-------

Run 13 read 2.16% on VSS at u_qsched3 and 1.70% on VDD. The via counts from
M6 to M8 were the same for both rails. With M8 straps 20 um apart, every
VDD bump pad lay over an M8 strap of its rail, while the lower row of VSS
pads fell between two VSS straps, so their current ran along the 1.6 um M9
strap before it reached M8. M8 straps now come every 10 um, which puts one of
each rail under every pad, and the M7 straps over the partitions are 0.544 um
wide instead of 0.288 um. Half of the VSS pads still lie 45 um from the
partitions' middle, which the bump plan fixes, so VSS stays the larger drop.
Grid variants were compared first with OpenROAD's IR analysis on the
floorplan with partition power only (worst VSS 15.6 mV for the old grid,
13.1 mV with only M7 widened, 9.4 mV for the grid chosen).

Fabric-input hold
-----------------

The top's hold on the fabric inputs was +0.4 ps at FF with a 0 ns minimum
input delay. The flow now reads constraints/mcs_top/mcs_top_flow.sdc, the
sign-off constraints with a minimum input delay of -20 ps on the fabric
inputs, so hold repair leaves those registers that margin. Sign-off keeps its
0 ps.

Figures
-------

============================================= ===================== =====================
Figure                                        Run 13                Run 17
============================================= ===================== =====================
Lane slew at SS, u_qsched0 / 1 / 2 / 3 (ns)   0.343 / 0.254 /       0.124 / 0.159 /
                                              0.255 / 0.310         0.178 / 0.155
IR VDD / VSS, top's share                     1.70% / 2.16%         0.93% / 1.30%
Fabric-input hold, FF / SS                    +0.4 / +6.4 ps        +24.0 / +40.0 ps
Setup slack, SS                               +110.5 ps             +72.5 ps
Hold slack, FF                                +0.4 ps               +3.9 ps
Port-register skew, SS                        35.3 ps               37.1 ps
Clock-pin slew, TT                            52.7 ps               31.9 ps
Overflow / router violations                  0 / 0                 0 / 0
============================================= ===================== =====================

The worst slew of the whole top is now 0.303 ns on input486/A, off the lane.
Setup fell by 38 ps on u_regs/efficiency to u_allocator1/odd_cmd_col, which
was not looked into further. Detailed routing took 52.7 minutes on four
threads (10,154 violations to none).
