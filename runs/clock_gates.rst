.. ------------------------------------------------------------------
.. clock_gates.rst  Depth of the clock gate enables in the RTL
.. ------------------------------------------------------------------

===================
Clock gate enables
===================

1 Cause
=======

The flow moves every clock gate down to the clock tree's leaves as copies
(``flow/scripts/clock_gate_clone.tcl``). The clock pin of a copy is one leaf
stage plus the ICG delay ahead of the registers that it gates, about 105 ps
at SS, so an enable path has that much less time than a path between two
registers. On run ``pass3`` the worst setup path of the sign-off run ended at
such an enable (``runs/signoff.rst``). It missed by 16.2 ps at ``func`` SS,
with 33 failing endpoints and a TNS of -0.26 ns, and ran from
``u_depth_stack.d1_level[19]`` to the copy
``u_depth_stack.u_stage2_gate.u_icg_leaf28``, whose clock pin is 104.9 ps
ahead of the launching register.

The enable of ``u_stage2_gate`` was ``d1_consume & out_valid``, with
``out_valid`` formed from ``out_count`` and ``document_end``. Both depend on
``bracket_error``, which is the end of the bracket checks: the level
comparisons, the search for the matching open lane and the first-error
priority over all lanes. The enable therefore carried the deepest logic of
the depth stack's second stage, and the gate copy's lead came on top of it.

2 Enable depth
==============

The depth of every enable was counted on a generic synthesis of the whole
block at ``TAPE_LANES`` = 12 (run ``enable-depth``). Yosys read the RTL with
``read_slang``, mapped it with ``synth -flatten -noabc`` and
``abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX``, and kept
``jsi_clock_gate`` and the macros as black boxes. The depth is the longest
chain of these gates from a register or port to the gate's ``enable`` pin.
On the same netlists the deepest register inputs are 37 gates deep before
the change and 36 after it, at the validator's error outputs. The 61 gates
are listed below.

====================================  ===============================  ======  =====
Gate                                  Enable                           Before  After
====================================  ===============================  ======  =====
``u_classifier.u_gate``               ``front_enable || core_reset``   1       1
``u_escape.u_gate``                   ``front_enable || core_reset``   1       1
``u_validator.u_gate``                ``front_enable || core_reset``   1       1
``u_input_buffer.u_head_gate``        ``head_load``                    3       3
``u_input_buffer.u_tail_gate``        ``tail_load``                    3       3
``u_compactor.u_skid_gate``           ``skid_load``                    23      23
``u_compactor.u_stage1_gate``         ``c1_load``                      23      23
``u_compactor.u_stage2_word_gate``    ``c2_take``                      22      22
``u_compactor.u_stage2_pass_gate``    ``c2_take | c2_step``            23      23
``u_compactor.u_stage3_gate``         ``c2_emit``                      20      20
``u_depth_stack.u_stage1_gate``       ``d1_load & pass_valid``         19      19
``u_depth_stack.u_stage2_gate``       ``d1_consume & out_valid``       37      18
``u_tape_packer`` entry gates (48)    ``slot_write[r][s]``             19-24   19-24
``u_tape_output.u_data_gate``         ``load``                         7       7
====================================  ===============================  ======  =====

Only ``u_stage2_gate`` had an enable as deep as the deepest register inputs.
The other gates of the back take their depth from the packer's room check
(``column``, ``entry_count`` and ``ready_count``) and the ready handshake
from the packer through the depth stack to the compactor. They lie 12 or
more gates inside the deepest register inputs and were left as they are.
Taking the room check off these enables would mean computing it a cycle
earlier, which changes the pipeline. After the change the worst path to
``u_stage2_gate`` also starts at the room check.

The same two RTL versions were synthesized by the flow's own synthesis at
2 threads and timed with OpenSTA at SS, with ideal clocks, no wires and the
``func`` constraints (run ``enable-synth``). The worst path to the enable of
``u_stage2_gate`` before the change:

::

       0.0    0.0 ^ u_depth_stack.d1_level[32]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
  5   74.1   74.1 ^ u_depth_stack.d1_level[32]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
  ...
  1   67.0  299.0 v _058420_/Y (OR5x1_ASAP7_75t_R)
  ...
  6   50.4  472.4 v _059385_/Y (OR4x1_ASAP7_75t_SL)
  ...
  1    9.7  637.8 v _093893_/Y (NOR2x1_ASAP7_75t_SL)
       0.0  637.8 v u_depth_stack.u_stage2_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
  ...
            188.0   slack (MET)

After the change the worst path to it starts at ``u_tape_packer.column[2]``
and arrives at 546.8 ps, and the paths from the stage 1 registers arrive at
190.1 ps. These figures come from an unplaced netlist without the gate
copies' lead, so they only rank the paths.

3 Change
========

``out_valid`` in ``rtl/jsi_depth_stack.sv`` is now written from the stage 1
registers alone:

::

  before  assign out_valid = ~closed & (out_count != 5'd0 | document_end);
  after   assign out_valid = ~closed & ((d1_count != 5'd0) | (d1_final & (d1_error | d1_last)));

The function is the same for every value of the registers. With a bracket
error, ``document_end`` is 1, and the error lies in a lane below
``d1_count``, so ``d1_count`` is not 0 and both forms give ``~closed``.
Without one, ``out_count`` is ``d1_count + tail_error``, which is zero only
when both terms are zero or when it wraps, and a wrap needs ``tail_error``,
which sets ``document_end``. The remaining terms, ``tail_error`` and
``d1_final & d1_last``, reduce to ``d1_final & (d1_error | d1_last)``.

The gate's enable stays ``d1_consume & out_valid``, and ``entry_valid``
takes the same ``out_valid``. No register, stage or cycle changes, and the
specification is not affected.

4 Equivalence
=============

The depth stack of commit dfa7e35 (``gold``) was proved equal to the changed
one (``gate``) with Yosys at ``TAPE_LANES`` of 12, 16 and 24. Each version
was read alone, with ``jsi_clock_gate`` as a black box, and written to
RTLIL. ``expose -evert`` turns every gate instance into ports, so that each
gate's ``enable`` is compared as an output:

::

  read_verilog clock_gate_stub.v
  read_slang -G TAPE_LANES=12 --top jsi_depth_stack DIR/jsi_pkg.sv DIR/jsi_depth_stack.sv
  hierarchy -top jsi_depth_stack
  proc
  flatten
  expose -evert t:jsi_clock_gate
  opt_clean
  rename jsi_depth_stack gold
  write_rtlil gold_12.il

The two versions were then compared:

::

  read_rtlil gold_12.il
  read_rtlil gate_12.il
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple
  equiv_induct
  equiv_status -assert

``equiv_simple`` proved every ``$equiv`` cell, ``u_stage2_gate.enable``
included, so the proof needs no assumption about reachable states. At 12
lanes:

::

  Found 2240 $equiv cells in equiv:
    Of those cells 2240 are proven and 0 are unproven.
    Equivalence successfully proven!

At 16 and 24 lanes 2,828 and 4,148 cells were proven. A wrong rewrite that
drops the ``d1_error`` term (``~closed & ((d1_count != 5'd0) | (d1_final &
d1_last))``) loses the error entry of a final pass without operators before
the document's last word. It made the check fail at 12 lanes:

::

  Of those cells 2239 are proven and 1 are unproven.
  Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$3325: \out_valid_gold \out_valid_gate
  ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.

The bench also failed on that rewrite, in 6 of its 12 runs (run
``enable-bad``, ``signoff run ... --only bench`` on a copy of the project):

::

  FAIL  bench        10 of 16 items passed, 30 s
          fail run/test=errors: BENCH FAIL errors: document 8 entry 0: got 0000007b, expected 00000001 (lane 0) (166.802 ns)

The check is not kept as a script, because it needs the old RTL beside the
new. The commands above rerun it with the files of both commits in two
folders.

5 Functional checks
===================

The functional checks of CI ran on the changed RTL (run ``enable-fix``):

::

  signoff run signoff/jsi.toml --only lock,design,bench,mutants,coverage --out FOLDER -j 4

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 47 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  mutants      2 of 2 items passed, 201 s
          note: survivor 30 (all): rtl/jsi_compactor.sv:101: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_compactor.front_enable
  SIGNOFF PARTIAL jsi (not signed off): 5 passed

The bench, coverage and mutant checks also ran on a copy of commit dfa7e35
(run ``enable-base``). The figures of both runs are listed below.

=====================================  ===============  ==============  ======
Figure                                 ``enable-base``  ``enable-fix``  Limit
=====================================  ===============  ==============  ======
Depth of the ``u_stage2_gate`` enable  37               18
Bench runs passed                      12 of 12         12 of 12        all
``accept_rate_pct``                    100              100             >= 100
``latency_cycles``                     18               18              <= 20
Lines covered                          854 of 854       854 of 854      90%
Branches covered                       323 of 323       323 of 323      90%
Mutants caught, all                    30 of 30         29 of 30        85%
Mutants caught, control logic          20 of 20         20 of 20        70%
=====================================  ===============  ==============  ======

Mutants 0 to 29 and the control mutants are the same in both runs, and in
both mutant 13 is proved equivalent and mutant 100 is set aside. Only
mutant 30 differs. In ``enable-base`` it held ``~closed`` at 1 in the old
``out_valid``, and the errors run caught it. In ``enable-fix`` it resets
``front_enable`` to 1, so that the front's gates stay open in the first
cycle after a core reset. Every front stage is empty
in that cycle, and its valid and carry flops are reset or load only with a
valid word, so no port is expected to show the mutant. A sequential
equivalence check later proved it (``runs/bench.rst``, ``make
check-mutant-equiv``).

6 Layout
========

The change was first measured only at the RTL. The layout and the sign-off
checks that need the final netlist (``equiv``, ``rtl`` and ``gatesim``)
came with run ``pass4``, where all three passed.

Result in pass4
===============

Run ``pass4`` synthesized the changed RTL and was routed and signed off
(``runs/signoff.rst``). No gate enable is among its failing setup
endpoints: the four that miss, by 1.9 ps at most, end at tape output
registers fed from ``m_axis_tready``. The netlist has 61,820 synthesized
cells (61,711 before), so the outline check was changed to hold the fixed
core to the planned utilization within half a point (specification,
section 12.1).
