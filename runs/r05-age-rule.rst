.. ============================================================================
.. r05-age-rule.rst : age limit, first rule against the guarded-entry rule
.. ============================================================================

r05 Age limit
=============

The first age rule served the oldest entry alone once it had waited longer
than AGE cycles. Under overload an aged entry is nearly always present, so the
sub-channel issued one entry's commands at a time and stalled on its timers.
The core's unit bench measured accepted requests in 10,000 cycles of random
overload at 48 entries, seeds 1 to 8 of its mixed test:

============================= ============ ============ ==============
Rule                          AGE 512      AGE 4095     ratio
============================= ============ ============ ==============
oldest entry served alone     683 to 959   1833 to 1872 0.36 to 0.52
guarded entry, held-back set  1819 to 1867 1833 to 1872 0.976 to 1.009
============================= ============ ============ ==============

The second rule marks the oldest aged entry as guarded and holds back only the
commands that would delay its next command (interface specification, section
4.2). In the second review's starvation case, continuous row-hit reads in
banks 0 and 1 with one old write to an open row of bank 3, the write issued
within 645 cycles at AGE 512 against a bound of 840. At AGE 1000 it took 1,125
cycles, and at AGE 200 with 30% of grants withheld 279 cycles.

The unit bench is the core's own scratch bench and is not kept in the
repository. The top-level bench covers the same case in its refresh run, with
AGE 96 and an old write against about 1,600 row-hit reads. The pair-loop model
still described the first rule when this record was written.
