.. ============================================================================
.. r15-clean-signoff.rst : make signoff from an empty build folder
.. ============================================================================

r15 make signoff from an empty build folder
===========================================

Runs 19, 20 and 21 are one ``make signoff NUM_CORES=4`` on commit a5f16e1,
in a checkout whose build folder was empty when the session began. The
partitions' flows had first been started by hand on commit 56e2a4d, whose
partition inputs are the same, and were stopped in their routing stages when
make signoff took over. make signoff kept every stage that had finished,
since their inputs' content was unchanged, ran synthesis again (below) and
went on from global routing (mcs_qsched) and detailed routing
(mcs_frontend). The top was built from synthesis on in that run.

Top grid
--------

Run 18 failed the deck on 73,469 V6 spacing markers in the top grid's
M2-to-M7 stacks, and routing on one M3 spacing between VSS and a scan-enable
wire beside such a stack. pdngen had built each stack under the 0.544 um M7
straps as::

    VIA23_1_15_36_36   15 V2 cuts, M3 landing 0.522 x 0.028 um
    via6_7_544_36_1_8  1 x 8 V6 cuts, CUTSPACING 34 34

so the V6 cuts stood 34 nm apart against the deck's 45 nm, and every rail
crossing held an M3 bar across about 14 M3 tracks. The connection now has
``-cut_pitch 0.078 -max_rows 2 -max_columns 2``, which gives two cuts a
layer, M3 to M5 landings of about 0.1 um and V6 cuts 46 nm apart. Each stack
passes through a single V5 cut before and after the change, so its
resistance is unchanged. On a 60 x 60 um die with the top's core grid, the
deck's via rules found 7 V6.S.1-2-3 markers with the old connection and none
with the new one.

The top's detailed routing went from 9,728 violations to none in 34 minutes
on eight threads, and the deck found no marker outside the rules that stock
blocks break too::

    PASS  routing      6 of 6 items passed
    PASS  drc          (217,824 markers in stock rules, not judged)

Its sign-off run still failed, on the record alone::

    FAIL  record       18 of 20 items passed
            fail setup_slack_ns: 0.11747, recorded as 0.084053 (within 0.0222)
            fail wire_length_um: 4.461e+05, recorded as 4.5828e+05 (within 9.17e+03)
    SIGNOFF FAIL mcs_top (not signed off): 30 passed; failed: record

runs/signoff.csv held run 18's figures, and the new grid changed the routes,
so setup and wire length moved by more than 2%. The record is written by a
run of its own with --record, and make signoff compares each level with it.
Run 22, that run on the same database, gave::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

with every figure equal to run 21's, in 60 minutes on eight threads. The partitions' runs passed their
record items against the figures of runs 15 and 16.

Stage hashes
------------

make signoff ran synthesis of both partitions again although nothing had
changed. Each stage's hash covers the flow's variables, and two of them name
the stage's own outputs: RESULTS_V is empty until 1_2_yosys.v exists, and
clock_period.txt joins the named files once synthesis has written it. A
second run therefore sees other inputs at synthesis. Its outputs came out
equal, so every later stage was kept. The fix, leaving the level's own
results out of the hash, would change every stage's hash once, and is not
made in this pass.

Figures
-------

The table gives each level's sign-off figures. The partitions' figures equal
those of runs 15 and 16 to the last digit.

============================== ============ ============ ============ ============
Figure                         Run 18 top   Run 21 top   Run 20       Run 19
                                                         mcs_qsched   mcs_frontend
============================== ============ ============ ============ ============
Setup slack, SS                +0.084 ns    +0.117 ns    +0.038 ns    +0.165 ns
Hold slack, FF                 +0.0045 ns   +0.0011 ns   +0.0035 ns   +0.0065 ns
Port-register skew, SS         passes       27.2 ps      36.9 ps      17.7 ps
Clock skew                     \-           50.5 ps      76.7 ps      44.9 ps
IR drop, VDD / VSS             0.93 / 1.29% 0.93 / 1.30% 0.89 / 0.88% 0.39 / 0.31%
Routing violations             1 (M3)       0            0            0
DRC markers judged             73,469       0            0            0
Wire length                    458,280 um   446,102 um   336,899 um   116,730 um
Mutants, all / control         96.7 / 95%   96.7 / 95%   93.3 / 100%  96.7 / 95%
Verdict                        FAIL         FAIL, record PASS         PASS
============================== ============ ============ ============ ============

The top's worst setup path at SS now runs from u_qsched3's BIST result
output into u_regs/bist_result[9] (+117.5 ps), then r14's path from
u_regs/efficiency into the second pair allocator (+130.5 ps). Its worst hold
at FF moved to the read-completion fill inputs::

    rdc_fill_index[3]  fill_index_q[3]   +1.1 ps
    rdc_fill_index[1]  fill_index_q[1]   +2.0 ps
    rdc_fill_data[2]   fill_data_q[2]    +2.0 ps

These ports, like the fabric's, are driven from outside, but the flow's
-20 ps minimum input delay of r13 covers only the fab_* ports, so hold
repair left them at what the top's clock tree gives. Extending that margin
to every input timed to clk is the next step; it needs the top again from
its clock tree, and is not in this pass.

Times
-----

On 15 cores, with the partitions side by side: mcs_frontend's detailed
routing 12.5 minutes and mcs_qsched's 2 h 11 min (eight threads each),
mcs_frontend's sign-off run 40 minutes and mcs_qsched's 33 minutes (three
threads each), the top's flow from synthesis to GDS 82 minutes and its
sign-off run 65 minutes (eight threads), 52 of them in the deck.

Own checks
----------

After the sign-off runs, make signoff ran the own checks on runs 19 to 21.
``make model`` stopped at once (``rumur``: command not found, exit 127),
since this machine had not installed the package; installed, it passed in
12 minutes, every model clean and every counterexample found. The others
passed::

    XCHECK PASS
    SCAN PASS mcs_top: 104 chains, 31280 of 31280 scan flops, longest 332, 0 failures
    FLAT PASS func SS: setup WNS 64.7 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps
    FLAT PASS func FF: setup WNS 325.1 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps
    FLAT PASS shift SS: setup WNS 329.1 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps

The flat hold at FF is the top's rdc_fill_index[3] path above.

make bist-gl compiled the three final netlists together and read, over the
ring, 5,126 cycles and pass for all ten macros in the clean run, and fail
for u_meta_tag_ram alone and for u_qsched3's u_wdata_ram alone in the two
fault runs. flat-bad failed on the wrong port reference, and bist-gl-bad on
the wrong macro, as intended. make signoff ended after 5 h 55 min with
status 1, from the top's record and make model alone. The partitions' flows
had run 20 minutes by hand before it.

Hand-off
--------

``make handoff RUN=21`` on commit c3f390c built every view of the three
levels in 7 min 39 s: 66 files, 947.9 MB, each SDC written and read back
without a warning, and both failing cases failing. Its MANIFEST.csv carries
run 21's FAIL verdict for the top.
