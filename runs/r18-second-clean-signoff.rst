.. ============================================================================
.. r18-second-clean-signoff.rst : a second make signoff from empty, and the
..                                 beat-slot 3 proof's surroundings
.. ============================================================================

r18 A second clean make signoff, and the beat-slot 3 proof's surroundings
==========================================================================

The beat-slot 3 proof's surroundings, proved at the top
--------------------------------------------------------

The beat-slot 3 proof of record r17 (``frontend_beat_slot3``) assumes what
the front end's beat buffer sees around it: a power-up reset of two cycles,
test_mode low, a beat only two cycles after ``wdat_ready`` and after a cycle
without reset, ``beat_pop`` only with ``beat_ready``, and the dispatch rule
that beat 1 leaves in the first cycle it is ready. r17 read these from the
top's RTL. ``make proofs`` now proves them on it, with
tests/proofs/mcs_top_fe_env.sv: mcs_top is read whole, the front end's RTL
with it, and the four queue schedulers and the SRAM macros are black boxes
whose outputs are cut free, so nothing is assumed of them. Every top input
is free except test_mode, held low (functional mode and BIST).

=========================== ============================================= ===========
Proof                       Shows, on the mcs_top RTL                     Method
=========================== ============================================= ===========
top_beat_surroundings       a beat reaches the buffer only two cycles     k-induction
                            after ``wdat_ready`` and one after a cycle    (8 steps)
                            without reset; ``beat_pop`` only with
                            ``beat_ready``; the dispatch rule in context
top_beat_reset              with ``rst_n`` low for the 16 power-up cycles k-induction
                            of the integration notes (section 2.2), the   (24 steps)
                            beat buffer is in reset with no beat at
                            cycles 8 and 9, as the miter starts
=========================== ============================================= ===========

Under multiclock a solver step is half a clock cycle. With the queue
schedulers free and no reset assumed, a cover run reached a beat arriving
while beat 1 of a write is popped, in 13 steps, so the first proof is not
vacuous. Two new failing cases in tests/cases/mutant_proof_cases.json, the
port register taking a beat whether or not ``fab_wdat_ready`` is high and
the partitions' reset tied off, are each found by a trace from reset:
``make proofs`` took 18 s and ``make proofs-bad`` 52 s. What stays assumed
is the mode (test_mode low) and the power-up reset that the integration
notes ask of the SoC.

Runs 34, 35 and 36: make signoff on cc3a6a9
-------------------------------------------

Runs 34 to 36 are one ``make signoff NUM_CORES=4`` on commit cc3a6a9 (the
release 1.0 tag; its flow, RTL and constraints are those of 0416946), on a
new machine in a build folder created empty for it, with signoff 1.6d. It
started at 13:24 and ended at 18:16 (4 h 52 min) with status 2::

    SIGNOFF PASS mcs_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_qsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mcs_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt

The top failed on two items::

    fail hold/func/FF: -0.002873 ns (at least 0), dfi2_wrdata[192]$_DFF_P_/QN to dfi2_wrdata[190]$_DFF_P_/SI; 1 of 6179 endpoints miss
    fail setup_slack_ns: 0.061384, recorded as 0.14575 (within 0.0222)

The same hold miss shows in the bist and shift modes. Release 1.0 is
therefore not repeated by a clean rebuild.

============================== ============ ============ ============
Figure (signoff)               mcs_frontend mcs_qsched   mcs_top
============================== ============ ============ ============
Run                            34           35           36
Setup slack, SS                +0.1646 ns   +0.0325 ns   +0.0614 ns
Hold slack, FF                 +0.0065 ns   +0.0065 ns   -0.0029 ns
Port-register skew, SS         17.7 ps      46.2 ps      21.4 ps
Clock slew                     34.0 ps      59.99 ps     36.5 ps
Utilization                    53.41%       51.46%       75.47%
Placed cells                   23,670       36,445       13,494
Wire length                    116,730 um   336,628 um   442,056 um
IR drop (worse rail)           0.39%        0.89%        1.29%
Mutants, all / control         100/95%      96.7/100%    96.7/100%
============================== ============ ============ ============

mcs_frontend repeated run 31 to the last digit. mcs_qsched did not repeat
run 32. Its clock-tree stage wrote the other of the two databases that record
r16 found on the same inputs::

    runs 20, 26, 32   [INFO DPL-0022] HPWL after           271693.0 u
    runs 24, 35       [INFO DPL-0022] HPWL after           271692.9 u

Run 35's wire length (336,628 um) equals run 24's. Sign-off passed, within
the record. The top was then built on run 35's views, as run 25 was on run
24's, and both tops failed: run 25 on hold (-8.9 ps at FF), skew, slew and
wire length, run 36 on hold and setup record. Of five builds of the queue
scheduler's tree, three gave the first database and two the second, and each
top built on the second failed.

Cause of the hold miss
~~~~~~~~~~~~~~~~~~~~~~

The failing path is a scan link between two PHY write-data registers of
sub-channel 2 on different register branches: it launches on clk_south_7
at 341.5 ps and captures on clk_south_5 at 408.1 ps (FF), 67 ps later.
The link has one hold buffer (hold12437), which the repair on global routes
put there. The final stage then changed the branches on the extracted
routes. eco_skew.tcl's table (6_eco_skew.log) gives each branch's offset
from the registers' mean::

    branch           before   after    (ps, slow corner)
    clk_south_5      +38.5    +7.8     13 of 13 chain buffers to SLVT
    clk_south_7      -18.0    -12.3    0 of 8: an early branch of LVT cells
                                       has no slower cell to move to

Flow timing on the extracted routes went from -16.5 ps of hold before the
branch step to -2.9 ps after it, and nothing repairs hold after routing.
In run 33 the same step left hold positive.

The setup record: run 33's top had +145.8 ps. Run 36's worst path runs from
u_regs/efficiency to u_allocator1/odd_cmd_row[6], across the die from a west
branch to clk_south_7, at +61.4 ps. The placement of the top follows the
partitions' views, and run 35's differ from run 32's, so the top's placement
and repair took another course. The setup is met; it is the record's bound
of 2% of the period (22.2 ps) that fails.

Own checks of the same make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks ran on runs 34 to 36 after the sign-off runs. xcheck,
proofs and proofs-bad (the proofs of cc3a6a9, without the two top proofs
above), model, scan and scan-bad, checks, maps and bist-gl passed, and
flat-bad and bist-gl-bad failed as they should. BIST on the final netlists
of all levels together took 5,126 cycles, equal to the RTL bench, and the
stuck bits in u_frontend's tag RAM and u_qsched3's write-data RAM each
failed their own macro alone. make scan shifted all 31,280 flip-flops.

Flat timing failed at FF in every mode::

    FLAT PASS func SS: setup WNS 33.6 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
    FLAT FAIL func FF: setup WNS 349.8 ps TNS 0.0 ps, hold WNS -4.6 ps TNS -213.3 ps (hold -4.6 ps in all; hold -2.9 ps in top; hold -4.6 ps in boundary)
    FLAT FAIL bist FF: ... hold WNS -4.6 ps TNS -213.3 ps
    FLAT FAIL shift FF: ... hold WNS -4.6 ps TNS -213.3 ps

Inside the partitions the worst hold is +6.6 ps (each mcs_qsched) and
+8.6 ps (mcs_frontend). The top has the one scan link above. The other 100
misses cross the boundary: from a queue scheduler's output register
wr_data[N] to the top's PHY write-data register dfiK_wrdata[N], the worst
u_qsched0/wr_data[110] to dfi0_wrdata[110] at -4.6 ps.

A hold ECO after routing, tried on run 36
-----------------------------------------

flow/mcs_top/eco_hold.tcl repairs hold once more after the branch step, on
the extracted parasitics of the final report. It locks every placed cell,
inserts hold buffers (repair_timing -hold), places only them, takes the
wires off the nets that they split, and routes again with the flow's
detailed-routing settings. It was tried twice (runs 37 and 38), each in a
scratch session on a copy of run 36's 6_1_fill.odb with run 36's
6_final.spef; each result was then extracted with the platform's RCX rules
and timed with the flow's constraints and the partitions' views.

============================== ============ ============ ============
Figure (flow, run 36's top)    before       margin 5 ps  margin 10 ps
============================== ============ ============ ============
Run                            36           37           38
Hold slack, worst              -2.87 ps     +4.86 ps     +9.73 ps
Setup slack, worst             +61.38 ps    +61.57 ps    +62.52 ps
Hold buffers inserted          \-           51           306
Nets routed again              \-           102          610
Routing violations at the end  0            0            0
============================== ============ ============ ============

The first trial used 5 ps, to keep the change small. Flat timing then
decided the margin. The flat run of run 36 missed hold at FF on 100
partition-to-top paths, the worst from u_qsched0/wr_data[110] to
dfi0_wrdata[110] at -4.6 ps; the top's own timing of the same path, with
the partitions' views, gives +1.9 ps. That gap of 6.5 ps is consistent with
flat timing derating the partition's own clock tree (112 ps at FF from the
clock pin to the launching register) and output path with the 5% OCV,
where the view's arcs are fixed numbers; that cause is inferred, not shown.
A 5 ps margin on the views would leave that path near -1.6 ps flat, so the
stage takes the flow's hold margin of 10 ps. It then inserted 306 buffers
(the default limit of 1% of the instances stopped the first attempt with
RSZ-0060, so the limit is 3%), and its detailed routing took 28 minutes on
4 threads and 16 GB. Run 38's worst hold endpoints are PHY write-data
registers at +9.7 ps, the margin.

The stage is now the last step of the top's final stage in flow/flow.mk,
after eco_skew.tcl. Run 39 is that final stage in the build folder of runs
34 to 36, on ec84083: ``make top-build NUM_CORES=4`` kept every stage but
the top's final one, which took 28 minutes (its detailed routing 16 on 8
threads, 0 violations at the end). Part of a sign-off run followed, in a
folder of its own (``--only slack,parasitics,clocks,electrical,routing,record``),
and then ``make flat FLAT_TOP_RUN=build/signoff/mcs_top-eco`` on runs 34, 35
and 39::

    PASS  slack        45 of 45 items passed
    PASS  parasitics, electrical, clocks, routing
    FAIL  record       fail setup_slack_ns: 0.062519, recorded as 0.14575 (within 0.0222)
    FLAT PASS func FF: setup WNS 340.5 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
    FLAT PASS bist FF: setup WNS 340.5 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
    FLAT PASS shift FF: setup WNS 680.6 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps

(SS passes in every mode, setup WNS 33.6 ps.) Signoff's hold is now +9.7 ps
at FF, setup +62.5 ps, port-register skew 21.5 ps and clock slew 36.5 ps.
The worst flat hold is +2.6 ps, on u_qsched0/wr_data[220] to
dfi0_wrdata[220]; the top's own registers have +10.0 ps in flat timing, and
the partitions' insides +6.6 ps (mcs_qsched) and +8.6 ps (mcs_frontend).
The hold ECO therefore closes run 36's hold misses, at the top and in flat
timing. Run 39 had no DRC, LVS, IR, bench, gate-level or mutant check, and
no whole sign-off run. The setup record still fails, as the ECO cannot
change it: that needs the queue scheduler to give the same database on
every build.

Open
----

- A clean rebuild does not repeat release 1.0: the queue scheduler's clock-
  tree stage has two outcomes on the same inputs, and the top built on the
  second failed twice (runs 25 and 36). The cause inside the tool is not
  found.
- The hold ECO after the top's branch step (eco_hold.tcl) closed run 36's
  hold misses in run 39 (signoff hold +9.7 ps, flat +2.6 ps), but it has
  had no whole sign-off run (DRC, LVS and the rest) and no make signoff.
- Hold at the scan inputs of u_qsched0 is thin (+0.7 ps flat at FF, runs
  31 to 33).
- The SRAMs are abstract macros with typical-only views.
