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

Mutant 30 of the enable change
==============================

Mutant 30 of run ``enable-fix`` resets ``u_compactor.front_enable`` to 1
instead of 0 (``rtl/jsi_compactor.sv``, line 101). The flop then reads 1 in
the cycle after every edge at which ``core_reset`` is high, where the RTL
reads 0, and both load the same value at the next edge. No port shows the
difference, so no bench run can catch it. It was answered with a sequential
equivalence proof and not with a new test.

``front_enable`` is read by the input buffer's read and drain terms, by the
clock gates of the classifier, the escape unit and the validator, and by the
compactor's ``arriving`` term. In the cycle after a reset edge the buffer
count is 0 and every valid flop of the front and the skid register is 0, so
the read, drain and ``arriving`` terms are 0 with either value. The extra
opening of the three gates reloads only data flops that a valid bit
qualifies. The escape carries and the validator's word-to-word state load
only with a valid word.

The proof compares the RTL with a copy that carries the mutant, over the
partition that holds every reader of ``front_enable``: the input buffer, the
classifier, the escape unit, the validator and the compactor. The other
modules and the four 64x256 macros are cut at their pins. Their outputs are
free inputs shared by both copies, and every pin that they read from the
partition is compared in every cycle, so equal partition outputs give equal
ports of ``jsi``. The conditions of the proof are listed below.

=============================== ===============================================
Item                            Condition
=============================== ===============================================
``scan_en``                     Held at 0, as in ``func``
``core_reset``                  Free in every cycle and high in the first, so a
                                reset of any length, in mid-traffic, while the
                                back is stalled or through the ``test_mode``
                                bypass is covered
Partition inputs                Free in every cycle (input stage outputs,
                                ``pass_ready``, maximum length, macro read data)
Power-up state                  Any, the same in both copies
Gated flops                     Load at a ``clk`` edge while the gate's enable
                                or test enable is high
x of an out-of-range select     Free and independent in each copy
x of a procedural branch        Replaced by the other input of its
                                multiplexer (``opt_expr -mux_undef``)
=============================== ===============================================

The miter was built with Yosys 0.69 (``read_slang``) and proved by
k-induction of depth 1 in SymbiYosys with Yices. Its invariants compare 547
of the 661 registers (7,977 bits) in every cycle and the 113 data registers
of the front stages while their stage's valid bit is set. ``front_enable`` may
differ only while the front is empty, and the byte count of a valid word is
at most 64. The same check ran on two compactor mutants that change the ports:
mutant 21 of the same draw, which the depth run catches, and a ``skid_valid``
that resets to 1. The results are listed below.

=========================== ===================== ========================================= =======
Copy compared with the RTL  Check                 Result                                    Time
=========================== ===================== ========================================= =======
Mutant 30                   Induction, depth 1    PASS, successful proof by k-induction     2,088 s
Mutant 21                   Induction, depth 3    FAIL, base case at step 1                 90 s
                                                  (``c2_group_offset``, ``c2_remaining``)
``skid_valid`` resets to 1  Induction, depth 3    FAIL, base case at step 1                 18 s
                                                  (``skid_valid``)
``skid_valid`` resets to 1  Outputs only, 6 steps FAIL at step 4,                           48 s
                                                  ``u_depth_stack.pass_count``
=========================== ===================== ========================================= =======

Two earlier forms of the check did not close. With ``scan_en`` free, the
induction step opened the compactor's gates on words that were not valid.
Without the bound on the byte count, it chose a valid word longer than 64
bytes, for which the selects at ``escape_count`` read x. Neither state lies
within the conditions above. The check was corrected by holding ``scan_en``
at 0, by starting every trace with a core reset and by proving the bound as
an invariant, with no change to the RTL or to the mutant. These runs were made
on the RTL of commit d0df9f4, from scripts that were not yet in the repository.

A bounded run of 16 steps that compares only the partition outputs was
also started on mutant 21. It was stopped after 31 minutes at step 12 without
a result, so the table gives no output-level figure for that mutant.

Mutant 30 stays in the draw as a listed survivor. The sign-off command ran
again with the command of CI after the proof (run ``front-reset``), with the
bench unchanged. Its figures are listed below.

======================== ================ ===========
Figure                   ``front-reset``  Limit
======================== ================ ===========
Bench runs passed        12 of 12         all
``accept_rate_pct``      100              >= 100
``latency_cycles``       18               <= 20
Lines covered            854 of 854       90 %
Branches covered         323 of 323       90 %
Mutants caught, all      29 of 30         26 of 30
Mutants caught, control  20 of 20         14 of 20
======================== ================ ===========

The scripts now stand in ``checks/mutant_equiv/``, and the two mutants in
``tests/cases/`` as patches. The check is rerun from the repository root with
the following commands.

::

  make check-mutant-equiv
  make check-mutant-equiv-bad

Each target copies ``rtl/`` twice into its work folder (``build/mutant_equiv``
unless ``MUTANT_EQUIV_WORK`` names another), applies its patch to one copy
and compares the two. ``check-mutant-equiv`` applies mutant 30 and passes only
on a proof. ``check-mutant-equiv-bad`` applies the ``skid_valid`` mutant and
passes only on a counterexample, so the check is seen to fail on a mutant that
changes the ports.

The induction of depth 1 assumes every invariant in its first step, but its
base case checks only the power-up state, where the invariants are not yet
asserted. A power-up state with a valid word longer than 64 bytes was thus left
unchecked in the first cycle after reset. Both targets therefore run a bounded
task of two steps with every invariant (``base``) before the induction
(``proof``), and count as a proof only when both tasks pass.

Both targets ran once, one after the other, through
``make -f checks/mutant_equiv/mutant_equiv.mk`` with a work folder outside the
checkout. The RTL was that of commit 41771a7, whose ``rtl/`` equals that of
d0df9f4. Their results are listed below.

========================== ======= ============================================ =======
Target                     Task    Result                                       Time
========================== ======= ============================================ =======
``check-mutant-equiv``     base    PASS, 2 steps                                188 s
``check-mutant-equiv``     proof   PASS, successful proof by k-induction        2,254 s
``check-mutant-equiv-bad`` base    FAIL, step 1 (``skid_valid``)                18 s
``check-mutant-equiv-bad`` proof   UNKNOWN, induction fails (``skid_valid``)    49 s
========================== ======= ============================================ =======

The times are the elapsed times that SymbiYosys reports for each task. With the
preparation of both copies, ``check-mutant-equiv`` took 41 minutes and
``check-mutant-equiv-bad`` 83 s. Both targets passed.

The proof does not cover ``scan_en`` at 1, which the RTL cannot model without
the scan chains of the layout.

Reset mends of the APB side
===========================

Three reset faults were mended in the RTL of commit 53856c5, each at its
cause: the port reset is now asserted with the reset synchronizer's output
(``jsi_reset_sync``), ``MAX_LENGTH_BUSY`` also reads 1 while the core reset
flag is seen (``jsi_registers``), and the core's copy of the clear tag is held
at its reset value while the APB reset is seen (``jsi_status``). The locked
bench's runs ``apb_reset`` (faults 1 and 3) and ``core_reset`` (fault 2) test
them.

Each mend was reverted alone in a copy of that commit's tree, and the bench
was run on each copy (``signoff run signoff/jsi.toml --only design,bench``).
The results are listed below.

===========================================  ===========  ================================================
Copy                                         Bench        Failing run and first message
===========================================  ===========  ================================================
53856c5 as committed                         16 of 16     none
Port reset from its flop alone (fault 1)     15 of 16     ``apb_reset``: read of 008 got 00ffffff,
                                                          expected 00000123
``MAX_LENGTH_BUSY`` without the flag         15 of 16     ``core_reset``: STATUS 00000008 after a core
(fault 2)                                                 reset, CORE_RESET set with MAX_LENGTH_BUSY clear
Clear tag copy not held (fault 3)            15 of 16     ``apb_reset``: CLEAR_BUSY set at pclk edge 9
                                                          after a short APB reset, with no clear written
Core instance alone with the old port reset  16 of 16     none
===========================================  ===========  ================================================

The port reset mend also drops ``s_axis_tready`` and ``m_axis_tvalid`` one
``clk`` edge earlier after ``rst_n`` falls (Outrigger-JSI Ports and
Registers, section 8). The last copy gave the core's reset synchronizer the
old port reset and the APB side the new one, and every run passed, so no
run of the locked bench checks the stream ports at a short ``rst_n`` pulse.

The project's own check ``make check-stream-reset`` (in ``make ci``) covers
them. It simulates the RTL with Verilator, sends a whole document in every
word, and gives ``rst_n`` eight pulses of 100 ps at phases from 10% to 80% of
the ``clk`` period. Neither ``s_axis_tready`` nor ``m_axis_tvalid`` may be
high at ``clk`` edge 2 after the fall, and a run without words or tape beats
fails. Its results are listed below.

=======================================================  ============================================
Input                                                    Result
=======================================================  ============================================
RTL of this commit                                       PASS: 8 pulses, 336 words, 208 tape beats
Port reset from its flop alone                           FAIL: 16 failures in 8 pulses, both ports
(``tests/cases/port_reset_registered.patch``,            at every pulse
``make bad-stream-reset``)
=======================================================  ============================================

Lag of MAX_LENGTH_BUSY after a core reset
=========================================

The specification's table of largest lags (section 10.6) gave ``11 Tp + 12
Tc`` (120.9 ns) from the rise of ``rst_n`` until ``MAX_LENGTH_BUSY`` reads 0.
That figure missed a write of ``MAX_LENGTH`` that ends shortly before or after
a short core reset. At the ``pclk`` edge after such a write the APB side
(``jsi_registers``) does not yet see the core reset flag, which rises up to
``3 Tc`` after ``rst_n`` falls and reaches ``length_start`` through two
``pclk`` flops. The write therefore starts its own transfer, which runs a whole
handshake before the send that every core reset owes can start.

The write can end up to ``Tp + 3 Tc`` after ``rst_n`` falls. Its transfer
starts ``Tp`` after the write, its handshake takes ``6 Tp + 6 Tc``, and the
owed send takes ``5 Tp + 6 Tc`` until ``MAX_LENGTH_BUSY`` reads 0. That is
``12 Tp + 12 Tc`` after the write and up to ``13 Tp + 15 Tc`` after the rise
of ``rst_n``. The flag only reads 1 for longer. The core holds the written
value once it reads 0, and an upstream that waits for ``CORE_RESET`` and
``MAX_LENGTH_BUSY`` both at 0 (Outrigger-JSI Integration Notes, section 5.2)
is served, so the RTL is unchanged. The specification's row and its sentence
on the largest lag were corrected as listed below.

=====================================  ============================  ==============================
Specification, section 10.6            Before                        After
=====================================  ============================  ==============================
``rst_n`` rises, ``MAX_LENGTH_BUSY``   ``11 Tp + 12 Tc``, 120.9 ns   ``13 Tp + 15 Tc``, 143.6 ns
reads 0
Largest lag                            Length written during an      ``MAX_LENGTH_BUSY`` after the
                                       open transfer, about 12       rise of ``rst_n``, about 14
                                       ``pclk`` cycles               ``pclk`` cycles
=====================================  ============================  ==============================

The new figure was derived by reading the RTL of ``jsi_registers`` and
``jsi_status``. No simulation was run for this change. The locked bench
waits up to 40 STATUS reads for the flag to clear and does not measure this
lag, so the row rests on the derivation alone.
