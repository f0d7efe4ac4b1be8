.. ============================================================================
.. r17-release-signoff.rst : make signoff of release 1.0, and the proofs
.. ============================================================================

r17 make signoff of release 1.0, and proofs of the surviving mutants
======================================================================

Runs 29 and 30: a make signoff cut off
--------------------------------------

Runs 29 and 30 were one ``make signoff NUM_CORES=4`` on commit 37ea7ed,
started in an empty build folder. mcs_frontend (run 29) gave SIGNOFF PASS
with 29 checks passed. mcs_qsched (run 30) was in detailed routing when the
machine stopped, and the top had not started. The machine's cache went with
it, so no report of either run was kept, and neither run gives a figure
here.

A whole sign-off run of the top on run 28's databases was going on at the
same time, in a clone of 37ea7ed. It had passed every check but faults and
record when the machine stopped, and its report was lost too. It is named
here only because it was made: the figures of the top below come from run
33, not from it.

Proofs of the surviving mutants
-------------------------------

Three mutants survive signoff's draws at the levels (record r16): the
queue scheduler's tRRD decrement, the front end's miss_room bit 0 at the
top, and the front end's beat-slot 3 clock-gate enable stuck at 1.
``make proofs`` (scripts/mutant_proof.py) proves each of them equal in
behaviour to the design, so the bench cannot catch them:

===================== ================================= =============================
Proof                 Mutant                            Method
===================== ================================= =============================
qsched_rrd_decrement  mcs_qs_timer, bit 2 of '0 flipped  k-induction (SymbiYosys)
frontend_miss_room    mcs_fe_admit, miss_room sum bit 0 equivalence (Yosys)
frontend_beat_slot3   mcs_fe_beats slot 3, enable at 1  k-induction, multiclock, with
                                                        the ICG latch modelled
===================== ================================= =============================

The beat-slot 3 proof rests on two lemmas, each proved on the RTL first: the
dispatch pops beat 1 whenever it is ready, and no beat enters a full beat
buffer. It also assumes what the top's RTL gives the front end: a reset of
two cycles, test_mode low, write data valid only two cycles after
``fab_wdat_ready`` (the top's beat pipeline), and a beat popped only when it
is ready. These assumptions are read from the top's RTL and not proved at
the top; that stays an open item.

The beat-margin lemma showed that five beats, not four, can arrive behind a
lowered ``fab_wdat_ready``, so the beat buffer fills to its last slot. The
margin is exact, and the specification, section 2.1, says so now. A comment
in mcs_fe_beats.sv still says four; the RTL is frozen and was not changed
for a comment.

``make proofs-bad`` runs each proof on a changed design of
tests/cases/mutant_proof_cases.json, and passes only if every one is found
different by a trace from reset: all five were (make proofs-bad in run 31 to 33's make signoff).

signoff still counts the three survivors in its own figures, from its own
draw; the proofs stand beside those figures and do not change them.

Runs 31, 32 and 33: make signoff on 0416946
-------------------------------------------

Runs 31, 32 and 33 are one ``make signoff NUM_CORES=4`` on commit 0416946,
started at 04:56 on a new machine in a build folder created empty for it. It
ended at 09:55 (4 h 59 min) with status 0:

    SIGNOFF PASS mcs_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_qsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_top: 31 passed; not applicable: frozen, antenna, rebuilt

============================== ============ ============ ============
Figure (signoff)               mcs_frontend mcs_qsched   mcs_top
============================== ============ ============ ============
Run                            31           32           33
Setup slack, SS                +0.1646 ns   +0.0335 ns   +0.1453 ns
Hold slack, FF                 +0.0065 ns   +0.0052 ns   +0.0032 ns
Port-register skew, SS         17.7 ps      45.1 ps      25.4 ps
Clock slew                     34.0 ps      51.6 ps      31.9 ps
Utilization                    53.41%       51.45%       75.47%
Placed cells                   23,670       36,426       13,248
Wire length                    116,730 um   336,899 um   448,132 um
IR drop VDD / VSS              0.39/0.31%   0.89/0.88%   0.93/1.30%
Mutants, all / control         100/95%      96.7/100%    96.7/100%
============================== ============ ============ ============

The queue scheduler's clock-tree stage wrote run 20's database again
(HPWL after 271693.0 u), and its figures equal run 26's. The top's
detailed route took 24 minutes; its sign-off run took about 65 minutes, of
which DRC 39.

The own checks that followed all passed. Flat timing (make flat):

    FLAT PASS func SS: setup WNS 44.8 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    FLAT PASS func FF: setup WNS 357.6 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
    FLAT PASS shift FF: setup WNS 695.9 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps

The worst flat hold path at FF runs from ``scan_in[17]`` to
u_qsched0/u_sched.settle_found, +0.7 ps: met, and thin. The next thing to
try there is a hold margin on the scan inputs in the top's flow.
BIST on the final netlists of all levels together took 5,126 cycles, equal
to the RTL bench, and a stuck bit in u_frontend's tag RAM and in
u_qsched3's write-data RAM each failed its own macro alone. make scan
shifted every chain of every level (31,280 of 31,280 flip-flops on chains;
the 452 clock-gate latches off them, with their reason).

``make handoff RUN=33`` then took 6 min 19 s and wrote 66 files (938 MB)
with MANIFEST.csv, commit 0416946, run 33.

CI (.ci/run) on 0416946 from an empty folder took 11 min 2 s, 12 passed,
0 failed, while make signoff ran beside it.

Open
----

- Hold at the scan inputs of u_qsched0 is thin (+0.7 ps flat at FF).
- The beat-slot 3 proof rests on assumptions read from the top's RTL.
- The clock-tree stage is not bit-repeatable (record r16).
- The SRAMs are abstract macros with typical-only views.
