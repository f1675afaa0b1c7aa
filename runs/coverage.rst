.. ------------------------------------------------------------------
.. coverage.rst  Line and branch coverage of the RTL by the bench
.. ------------------------------------------------------------------

==========================
Line and branch coverage
==========================

1 Measurement
=============

Coverage was measured by the sign-off command over all twelve bench runs
together, on the RTL as frozen for this pass and with one seed per run.

::

  signoff run signoff/jsi.toml --only coverage --out build/cov/base

Every line was reached before any change. Three branches were not, all of
them the hold arm of a stage in the back.

::

  branches  99.071 % (at least 90), 320 of 323 covered
  rtl/jsi_compactor.sv:116     jsi_compactor    else  if (c3_load) begin
  rtl/jsi_depth_stack.sv:59    jsi_depth_stack  else  if (d1_load) begin
  rtl/jsi_depth_stack.sv:62    jsi_depth_stack  else  if (d2_load) begin

2 Cause
=======

The packer refuses a pass only when its staging has no room, and the staging
fills only while the tape buffer is full (the specification, section 6.3).
The hold then passes back from the depth stack's second stage to its first
and to the compactor's third stage, which are the three arms above. No run
held ``m_axis_tready`` low long enough to fill the 128 rows of the tape
buffer. The slowest tape phase of the backpressure run drains 15% of cycles
and sends 40 operator documents of at most 90 bytes, which together come to
fewer rows than the buffer holds.

3 Change
========

The backpressure run gained a phase between its operator documents and its
``MAX_LENGTH`` phase. It holds ``m_axis_tready`` low and queues operator
documents of two to four words until they make at least 160 tape rows, and
then random documents of 200 to 500 bytes (one in five with an injected
error) until they make at least 252 words. After 1,500 cycles the bench
checks the behaviour of the interface description, section 3, and of the
room check of the specification, section 7:

- ``m_axis_tvalid`` is high and ``s_axis_tready`` is low.
- No word is accepted in the next 100 cycles, and words remain unsent.
- At least 126 words were accepted during the hold.

``m_axis_tready`` is then driven high in half of the cycles at random until
the stream is idle. Every entry is checked against the reference model, and
the existing monitor checks that a held beat never changes. The run reported
the following.

::

  tape held: 170 words taken, 129 unsent
  5444.4 ns: registers checked backpressure (237 documents, 76 errors)
  BENCH PASS

No other run was changed, and no run was added.

4 Results
=========

The figures before and after the change are listed below. The final figures
come from one run of the bench, mutant and coverage checks.

::

  signoff run signoff/jsi.toml --only bench,mutants,coverage --out build/cov/final

====================== ================ ================ ========
Figure                 Before           After            Bar
====================== ================ ================ ========
Lines                  854 of 854, 100% 854 of 854, 100% 90%
Branches               320 of 323,      323 of 323, 100% 90%
                       99.07%
Mutants, all           29 of 30         30 of 30         26 of 30
Mutants, control       20 of 20         20 of 20         14 of 20
Bench time, 12 runs    not measured     4.3 s            40 s
====================== ================ ================ ========

The mutant figures before the change are those of the bench and mutant
record. Its one survivor, mutant 4, holds the test enable of the clock gate
of the compactor's third stage at 1, so that the stage loads at every edge.
That differs from the design only while the stage holds, which needs a full
tape buffer, and the new phase makes the backpressure run catch it. Mutant 13
was proved equivalent and mutant 100 was set aside by rule, in this run as in
the one before it.

::

  4,all,caught,test=backpressure,rtl/jsi_clock_gate.sv:12: ... test_enable stuck at 1 at pin SE of u_compactor.u_stage3_gate.u_icg

The sign-off lines of the final run are the following.

::

  PASS  bench        16 of 16 items passed, 75 s
  FAIL  coverage     3 of 4 items passed, 76 s
          fail pending/*: nothing fails under the pending row jsi:coverage: remove the row
  PASS  mutants      2 of 2 items passed, 226 s

The coverage check itself passes. It fails only because the open item for
coverage is still listed in ``signoff/pending``, and that row must now be
removed.

5 Exclusions
============

No code is excluded. Every line and branch is reached by some run, so
``signoff/jsi_coverage.toml`` holds no entries.

6 Not covered or not checked
============================

Nothing stays uncovered in line or branch terms. The check counts lines and
branches only, so no figure exists for toggles, expressions or conditions
within a branch. Each run uses one fixed seed, and the figures hold for those
seeds. Gate-level simulation was not run.

7 Clock gate enable change
==========================

Coverage was measured again on the RTL with the rewritten enable of the
depth stack's second clock gate (``runs/clock_gates.rst``), in run
``enable-fix``, and on commit dfa7e35 in run ``enable-base``. The figures
are listed below.

====================== ================ ================ ========
Figure                 ``enable-base``  ``enable-fix``   Bar
====================== ================ ================ ========
Lines                  854 of 854, 100% 854 of 854, 100% 90%
Branches               323 of 323, 100% 323 of 323, 100% 90%
====================== ================ ================ ========
