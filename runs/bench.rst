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
Before the last bench changes it caught 27 of 30 and 17 of 20, against bars
of 26 and 14. Each survivor then got a check aimed at it, and the run after
those changes caught 29 of 30 and 20 of 20. A later backpressure phase,
added for branch coverage, holds the tape stream until the tape buffer is
full and also caught the last survivor, so the current bench catches 30 of
30 and 20 of 20 (runs/coverage.rst). The survivors and what answered each are
listed below.

===== ========================================================= ==========================================
No.   Mutant                                                    Answer
===== ========================================================= ==========================================
4     clock gate test enable stuck at 1                         caught by backpressure: the tape stream
                                                                is held until the tape buffer is full,
                                                                so the compactor's third stage must hold
7     ``u_escape.after_one[226]`` stuck at 0                    caught by split: backslash runs ending at
                                                                every lane of the second word
15    reset bypass ``!reset_n`` stuck at 1 in test mode         caught by core_reset: traffic, a core
                                                                reset and an APB reset with test_mode high
100   ``escape_valid`` stuck at 1 for ``previous_f0``           set aside by the sign-off command (no
                                                                output changes: during a bubble the stage
                                                                holds the last valid word, so the flop
                                                                reloads its own value)
103   ``snapshot_request_seen`` stuck at 1 in the capture       caught by apb_reset: counts read 0 until
                                                                the first snapshot after an APB reset
106   ``overflow | underflow`` stuck at 0 in ``lane_error``     caught by depth: underflow and overflow in
                                                                every lane of a pass
===== ========================================================= ==========================================

Clock gate enable change
========================

After the enable of the depth stack's second clock gate was rewritten
(``runs/clock_gates.rst``), the bench and mutant checks ran again on the
changed RTL as run ``enable-fix``, with the command of CI:

::

  signoff run signoff/jsi.toml --only lock,design,bench,mutants,coverage --out FOLDER -j 4

All twelve runs end in BENCH PASS. The figures of that run and of the same
checks on commit dfa7e35 (run ``enable-base``) are listed below.

======================== =============== ============== ==========
Figure                   ``enable-base`` ``enable-fix`` Limit
======================== =============== ============== ==========
``accept_rate_pct``      100             100            >= 100
``latency_cycles``       18              18             <= 20
Mutants caught, all      30 of 30        29 of 30       26 of 30
Mutants caught, control  20 of 20        20 of 20       14 of 20
======================== =============== ============== ==========

The one survivor of ``enable-fix`` is a new draw, mutant 30, which resets
``u_compactor.front_enable`` to 1. It is described with the run in
``runs/clock_gates.rst``.
