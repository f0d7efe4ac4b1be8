.. ============================================================================
.. r08-mutants-second-round.rst : mutant survivors on the reworked core
.. ============================================================================

r08 Mutant survivors, second round
==================================

On the reworked queue-scheduler core the mutant check passed its bars with
eight survivors (numbers 14, 26, 27, 91, 93, 95, 104 and 105 of the draw).
Each was traced to the behaviour it changes at the ports, and six got a
directed case or a stronger check:

====== ======================================================== ==================================
Mutant Change seen at the ports                                 Caught now by
====== ======================================================== ==================================
14     back-to-back row-hit writes drop to one per four cycles  writes, WR rate in a 200-cycle window
27     a queue scheduler counts no hop for writes               ring_reset, per-partition write and read-back
91     an entry is marked aged one tick early                   refresh, old write deep in the queue
93     QBIST shows done while a run is busy                     bist_fault, early QBIST and FBIST reads
95     the age tick period is too long                          refresh, upper age bound
104    a read stalls behind a write that it joined last cycle   refresh, same-sector read behind a write
====== ======================================================== ==================================

Two survive. Mutant 26 clears bit 0 of a count compared with 5, which changes
no comparison, and signoff's proof ran out of time on it. Mutant 105 moves one
queue scheduler's BIST done two cycles early, about 1,283 cycles after start,
while the front end's 5,120-cycle run still holds every register that the ring
reads at the top; no ring read can be placed in that window.

The check then read::

    PASS  bench        15 of 15 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 774 s

with 29 of the 30 mutants drawn over all modules caught and 19 of the 20 in
control logic.

The same round made the PHY model finish a handshake that a core reset cuts
(finding M1) and added REF checks during a handshake and inside a metadata
window (M2) to the DFI checker.
