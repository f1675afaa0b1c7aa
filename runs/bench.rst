.. ------------------------------------------------------------------
.. bench.rst  Bench and mutant results on the RTL
.. ------------------------------------------------------------------

==================
Bench and mutants
==================

The bench and the mutant check were run by the sign-off command on the RTL of
this commit (``signoff run signoff/jsi.toml --only lock,design,bench,mutants``).
All twelve runs end in BENCH PASS.

The figures of the bench are listed below.

======================== ======== ======= ==========
Figure                   Measured Limit   Run
======================== ======== ======= ==========
``accept_rate_pct``      100      >= 100  workload
``latency_cycles``       18       <= 20   workload
======================== ======== ======= ==========

The mutant check drew 30 mutants over all modules and 20 in control logic.
The bench caught 27 of 30 and 17 of 20, against bars of 26 and 14. The
survivors of that run are listed below, each with what it changes.

===== ========================================================= ==========================================
No.   Mutant                                                    Status
===== ========================================================= ==========================================
4     clock gate test enable stuck at 1                         shows only with scan_en high, which
                                                                functional mode holds low
7     ``u_escape.after_one[226]`` stuck at 0                    open
15    reset bypass ``!reset_n`` stuck at 1 in test mode         open (the runs hold test_mode low)
100   ``escape_valid`` stuck at 1 for ``previous_f0``           open
103   ``snapshot_request_seen`` stuck at 1 in the capture       open
106   ``overflow | underflow`` stuck at 0 in ``lane_error``     open
===== ========================================================= ==========================================
