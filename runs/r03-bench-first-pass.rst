.. ============================================================================
.. r03-bench-first-pass.rst : first bench, coverage and mutant run
.. ============================================================================

r03 Bench, coverage and mutants on the first integrated RTL
===========================================================

The eleven runs of the top-level bench passed on the first integrated RTL, at
64 entries and again at 48, in signoff's bench check::

    PASS  bench        15 of 15 items passed, 150 s
    figures: bench_reads_per_kcycle=1000 bench_bist_cycles=5126

The runs took 34 s of simulation together, inside the 40 s limit. The same
bench serves both partitions, which are tested where they stand, and their
lock, design and bench checks passed as well.

Coverage passed its bars (lines and branches at 90% or more). The mutant check
passed its bars with 10 survivors of 50 drawn::

    PASS  mutants      2 of 2 items passed, 1014 s
    survivor 0 (all): rtl/mcs_qs_entry.sv:201: nom_is_data stuck at 0
    survivor 14 (all): rtl/mcs_qs_timers.sv:158: ccd_short stuck at 0
    survivor 26 (all): rtl/mcs_fe_admit.sv:98: miss_room sum bit 0 stuck at 0
    survivor 27 (all): rtl/mcs_cfg_node.sv:52: constant inverted in flit_type == CFG_WRITE
    survivor 92 (control): rtl/mcs_bist_ctrl.sv:78: start && bist_mode stuck at 0
    survivor 94 (control): rtl/mcs_qs_entry.sv:168: meta_fetch reset inverted
    survivor 95 (control): rtl/mcs_qs_entry.sv:191: age counter bit stuck at 1
    survivor 97 (control): rtl/mcs_qs_bank.sv:84: nom_pre stuck at 1
    survivor 103 (control): rtl/mcs_bist_ctrl.sv:67: drain_count[1] inverted
    survivor 104 (control): rtl/mcs_qsched_sched.sv:425: and stuck at 0

Each survivor is a gap in the bench and gets a better test. The scheduler core
was reworked after this run, so the draw is repeated on the new RTL before the
tests are written.
