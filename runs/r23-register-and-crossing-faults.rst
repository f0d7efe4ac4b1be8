.. ============================================================================
.. r23-register-and-crossing-faults.rst : QSTATUS, CTRL.START and the ring
..                                         response under a core reset
.. ============================================================================

r23 QSTATUS, CTRL.START and the ring response under a core reset
=================================================================

Directed tests at the ports of mcs_top and a review of the clock crossings
found three faults. Two change the queue scheduler and the top, so both
levels are built and signed off again. mcs_frontend is unchanged. All runs
of this record ran on the machine of record r22 (15 cores, 47 GB).

Causes and fixes
----------------

Table 1 gives each fault, its cause and the change.

.. list-table:: Table 1. Faults and fixes
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - QSTATUS bit 7 (all banks closed) reads 0 after a reset, after the
       start and after refreshes
     - the bit returned the sequencer's precharge-all handshake flag, which
       is high only in the close step of a start or switch
     - 0562ad0: a registered flag from the sixteen bank machines (IDLE or
       PRECHARGING), kept apart from the handshake flag
   * - CTRL.START reads 0 after a later CTRL write of 0
     - every CTRL write loaded START from bit 0
     - 54d2932: START only sets until the next core reset
   * - a core reset can change core_error and core_rdata while the ring
       node captures them, without a synchronizer or a hold check
     - the reset cleared core_acknowledge under a raised request, and
       accept then reloaded the response in reset (error 1, data 0)
     - 54d2932: accept and the chain answer are blocked in reset, and a
       raised acknowledge stays until the request falls, so the response
       loads only with a rising acknowledge

After the third fix the reason given for the SDC exception and for the
qualified crossing holds across a core reset too, and both say so.

Tests
-----

The bench's start run reads QSTATUS of all four sub-channels after a core
reset and after a start without traffic (bit 7 set), and with a row open in
pair 1 (bit 7 clear on sub-channels 2 and 3). It then writes CTRL = 0 and
reads START back as 1. The core_reset run sweeps a 16-cycle core reset one
core cycle at a time across ring reads of CTRL (48 offsets) and of a queue
scheduler's TIMING register (56 offsets), from the posting of the read to
past the ring node's capture. Each read must be answered with the value from
before or after the reset, or with an error. The ring node asserts
(response_held) that core_error and core_rdata do not change in the ring
cycle that ends in the capture. Table 2 gives ``signoff run --only bench``
on each tree, with the new bench throughout.

.. list-table:: Table 2. The bench before and after each fix
   :header-rows: 1

   * - RTL
     - start run
     - core_reset run
   * - before the fixes (520ee74)
     - BENCH FAIL: QSTATUS of sub-channel 0 after a core reset reads 0x000
     - assertion response_held fails in the existing write sweep (offset
       15); with that sweep taken out, at top read offset 17
   * - queue scheduler fixed only (0562ad0)
     - BENCH FAIL: CTRL after a later write of 0 reads 0x0
     - assertion response_held fails
   * - all three fixed (54d2932)
     - pass
     - pass: top reads ``eeeooo...o`` by offset (3 errors, 45 answers),
       partition reads 16 errors then 40 answers

With the fixes all 16 bench items pass, and the runs take 62 s together,
above the 40 s that signoff advises for gate-level and mutant runs (a note,
not a failure). The top proofs of make proofs read every RTL file, so they
remove the ring node's assertion, a simulation check and no obligation of
those proofs.

Own checks on the RTL of 54d2932: make xcheck PASS, make proofs 7 of 7
proved, make proofs-bad PASS, make model PASS. signoff --only
lock,design,bench,mutants,coverage on mcs_top: 5 passed, coverage 100%,
the one known survivor (mcs_fe_admit.sv:98, proved equal by make proofs).
CI (.ci/run in a fresh clone of 88cdee9, empty HOME): 12 passed, 0 failed
in 21 min 31 s, slowed by the queue scheduler's detailed route beside it.

Runs 71 to 73: layout of the mended RTL
---------------------------------------

``make -j2 flow-mcs_qsched flow-mcs_frontend NUM_CORES=4`` from an empty
build folder on 0562ad0 took both partitions to GDS (about 3 h 40 min, with
the bench, mutant and CI runs above beside it). The first
``make signoff-levels SIGNOFF_FLAGS=--record`` started both partitions again
from synthesis, because the flag reached the flow's variables and every
stage's hash. Commit 4d64ee3 lists the sign-off settings among the variables
that name no input of a stage. Run again, every stage was kept (the front
end's floorplan ran again and wrote the same database).

The sign-off runs of mcs_frontend (run 71) and mcs_qsched (run 72) were
stopped at landing after about 55 minutes. By then the front end's run had
failed gatesim, 0 of 24 items:

::

   FAIL  gatesim      0 of 24 items passed, 2940 s
           fail synth/test=workload: fails from seed1, seed3: %Error:
           mcs_top_ring_node.sv:108: Assertion failed in
           mcs_tb.dut.u_ring_node.response_held: 'assert' failed.

Gate-level runs start from random register values, and the ring node's
assertion checks whenever its request and synchronized acknowledge are high
outside ring_rst, also in the first ring cycles, before the ring reset has
reached those registers. The RTL bench starts its registers from one unique
value and does not show this. The assertion must be held off until the ring
reset has acted. That change has not been made or run. Crossings, equiv,
power, parasitics, electrical, slack, corners, routing, coverage, bench,
exceptions, clocks, constrained, sdc and drc had passed in the two runs;
the rest had not finished. runs/signoff.csv was not written.

The top's flow (run 73) on 4d64ee3 was stopped in global placement. No
sign-off of the top, flat timing, scan or BIST simulation on the final
netlists, target checks, maps or hand-off ran on the mended RTL.
