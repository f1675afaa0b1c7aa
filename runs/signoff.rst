.. ------------------------------------------------------------------
.. signoff.rst  Full sign-off runs of the routed block
.. ------------------------------------------------------------------

=============================
Sign-off of the first pass
=============================

``signoff run signoff/jsi.toml`` was run in full on the routed block of run
``pass1`` (``6_final.odb`` and ``6_final.gds``, RTL frozen at c4ea246, flow
of commit 34effa7, sign-off configuration of commit ca2a909 and later), in both modes (``func`` and ``shift``) and at the slow,
typical and fast corners with extracted parasitics. It took 13 minutes 43
seconds.

First run
=========

The verdict was SIGNOFF FAIL. Most failures were rows of the open list
that nothing failed under any more, which the command asks to remove:

::

  FAIL  drc          3 of 4 items passed, 568 s
          fail pending/*: nothing fails under the pending row jsi:drc: remove the row

Such rows stood for gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, drc, lvs, corners and
parasitics, so each of those checks passed on the routed block. Lock,
design, coverage, bench, mutants, exceptions, constrained, sdc and goals
passed outright. The check faults stopped with an error, because its entry
named goals:

::

  ERROR faults       0 of 1 items passed, 0 s
          error workload_bubble: fails = 'goals' is not a check that can catch a fault

The workload run of the bench now fails itself when its accept rate falls
below 100%, and the fault names bench. Run alone, faults then passed 1 of 1
and bench 16 of 16.

The misses that remain are listed below.

==========  ================================================================
Check       Miss
==========  ================================================================
slack       setup/func/SS -92.8 ps, 435 of 24,345 endpoints, TNS -12.74 ns;
            every other mode and corner, and hold everywhere, met
clocks      port register skew at SS 76.4 ps against 45.5 ps (97 of 1,377
            port registers), also at TT and FF; clock pin slew at TT
            100.7 ps against 60 ps on 14 pins
electrical  slew on the ``scan_en`` net, 11,946 pins over, worst 342 ns;
            11 ``scan_out`` ports with no buffer
ir          3.34% on VDD and 3.07% on VSS against 3%
record      no row in ``runs/signoff.csv`` before the first recorded run
==========  ================================================================

Recorded run
============

With the fault entry corrected and the open list rewritten, the command
was run again in full with ``--record`` on the same routed block (14
minutes 16 seconds). It wrote the 15 main figures to ``runs/signoff.csv``,
which later runs are compared with.

::

  SIGNOFF OPEN jsi (not signed off): 25 passed; open: ir, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, record

The worst slack of each mode and corner is listed below (setup and hold on
register and port paths together, in ps). The TNS is zero wherever the worst
slack is positive.

======  ======  ==========  =============  =========
Mode    Corner  Setup WNS   Setup TNS      Hold WNS
======  ======  ==========  =============  =========
func    SS      -92.8       -12,740        +14.0
func    TT      +102.3      0              +7.7
func    FF      +180.9      0              +1.7
shift   SS      +5,326      0              +14.0
shift   TT      +5,533      0              +7.7
shift   FF      +5,650      0              +1.7
======  ======  ==========  =============  =========

The block is not signed off. The antenna check does not apply, because the
kit has no antenna rules, and the deck's DRC and the traced LVS passed.

The setup miss lies in the back. Its worst path runs from the tape
packer's head pointer through three buffers to a 93-load select net and a
long wire (229 ps into one OA211), to the tape output's keep register:

::

    93   82.1098    0.0360    0.1496    0.8266 v place11173/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6647    0.0308    0.2293    1.0559 v _085767_/Y (OA211x2_ASAP7_75t_R)
                                       -0.0928   slack (VIOLATED)

The flow's own slack at global routing was +9.4 ps for the same path
group, so its global-route wires read this net about 100 ps short. The
project's capacitance correlation shows the same bias on the whole block
(``runs/checks.rst``).

The ``scan_en`` net was never buffered. The flow holds ``scan_en`` by case
analysis until the tree, and repair after the tree did not treat the net,
so 11,367 pins hang on one input buffer. The same net made the router's
antenna check after detailed routing take 33 minutes for each of its two
calls. The ``scan_out`` ports were joined straight to the last flop's
output by the stitching script.

The port register skew follows from the tree's skew between gated and free
registers (``runs/clock_tree.rst``). The drop exceeds 3% at the tape buffer
macros, whose 3 mW each the analysis adds there.

Fixes for the next pass
=======================

These were not made in this pass, because each needs the flow to run again
from placement or a routed ECO. They are listed with the open items.

- Buffer ``scan_en`` and ``test_mode`` before the tree, and put an output
  buffer on each ``scan_out`` when the chains are stitched.
- Repair setup at global routing against the extracted bias, or add an ECO
  round on the routed block with the sign-off parasitics.
- Balance the port registers to the mean arrival after the tree, and bring
  the gated subtrees nearer the free registers.
- Strengthen the grid over the tape buffer columns.

=============================
Sign-off of the second pass
=============================

Run ``pass2`` rebuilt the frozen RTL from synthesis with the flow of commit
402e179 (``make final``, 8 threads, after a first attempt stopped at the
floorplan gate and one at the tree hook). It differs from ``pass1`` in the
fitted layer RC, ``scan_en`` timed and buffered from placement, a fanout
bound of 32, the leaf balancing of the clock tree, the chains cut again
along the tree with every scan flop chained and a buffer on each
``scan_out``, and the grid over the tape buffer. Detailed routing took 74
minutes and ended with 0 violations. Its two antenna checks took under a
minute together, against 33 minutes each in ``pass1``, since ``scan_en`` is
now a tree of 518 buffers with at most 33 pins on a net.

``signoff run signoff/jsi.toml`` ran in full on the routed block (20
minutes 2 seconds):

::

  SIGNOFF FAIL jsi (not signed off): 25 passed; failed: ir, record;
  open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

The two failures are bookkeeping. ir passed on both rails, so its open row
had to go, and record compares with the figures of ``pass1``, which this
run moved. With the ir row removed, the command was run again in full with
``--record`` on the same block (about 17 minutes), which wrote the
figures of ``pass2`` to ``runs/signoff.csv``:

::

  SIGNOFF OPEN jsi (not signed off): 26 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, record

The misses and the passes that changed are listed below.

==========  ================================================================
Check       Result of ``pass2``
==========  ================================================================
ir          passed: 1.49% on VDD and 1.60% on VSS (``pass1`` 3.34% and
            3.07%), at the tape buffer macros
electrical  11 pins at 334.2 ps slew against 320 ps in both modes;
            ``scan_in[11]`` reaches logic with no buffer; ``scan_en`` and
            the ``scan_out`` ports passed
slack       setup/func/SS -106.4 ps, 357 of 24,345 endpoints, TNS -10.2 ns;
            hold -20.7 ps at ``scan_in[9]`` in every corner of both modes
clocks      port register skew at SS 118.4 ps against 45.5 ps (254 of 1,402
            port registers); clock pin slew at TT 110.9 ps on 65 pins
==========  ================================================================

The worst slack of each mode and corner is listed below in ps.

======  ======  ==========  =============  =========
Mode    Corner  Setup WNS   Setup TNS      Hold WNS
======  ======  ==========  =============  =========
func    SS      -106.4      -10,201        -20.1
func    TT      +118.2      0              -20.7
func    FF      +182.5      0              -20.6
shift   SS      +5,316      0              -20.1
shift   TT      +5,520      0              -20.7
shift   FF      +5,635      0              -20.6
======  ======  ==========  =============  =========

The setup miss is now an enable path of the depth stack's second clock
gate, which the tree clocks 326 ps ahead of the registers that launch the
enable (``runs/clock_tree.rst``). The hold miss is the input
``scan_in[9]``, whose first flop lies on a late leaf. The port register
skew rose because the balanced tree lost its balance to the macro clock
join and to the repair after it: the project's measurement with the
extracted parasitics gives ``clk`` registers from 447.0 to 632.5 ps at SS
(spread 185.5 ps, mean 512.8 ps, ``doc/integration.rst``).

The project's own checks on the same block (``make check-own``): the
four-state run and the SLVT share (7.8%) passed, and ``make check-scan``
flushed all 16 chains with every one of the 11,305 scan flops in a chain.
The capacitance correlation, measured for the first time on a run that the
layer RC was not fitted on, gave 48.8% of nets within 10% (median ratio
1.014). The global-route WNS was 10.9 ps from sign-off, which meets the
25 ps target, and the post-CTS WNS was 43.8 ps from it, which does not.

=============================
Sign-off of the third pass
=============================

Run ``pass3`` is the release run. ``make signoff`` ran on a clean clone of
commit 435dd5f with an empty build folder, at 8 threads, and took 2 hours
32 minutes from synthesis to the end of the project's own checks, with a
peak of 28.1 GB. It differs from ``pass2`` in the clock gate copies at the
tree's leaves (``ICGx8DC_ASAP7_75t_R``), the constraints read again before
the repair after the tree, a buffer on each ``scan_in`` port, chain ends
clocked near their domain's mean, a 10% slew and capacitance margin in
repair, and the fixes of commit f89167e (macro taps only on the tree
builder's buffers, tree cells held during repair). The flow's own lines:

::

  [INFO FLW-1121] 61 clock gates moved to 1053 leaf copies
  [INFO FLW-1101] clk pass 2: 3 buffers toward 570.0 ps, registers from 554.9 to 605.6 ps
  [INFO FLW-0988] chain ends clocked over 10 ps from their domain's mean: 0 of 32
  [INFO FLW-0965] post-CTS setup WNS -27.1 ps
  [INFO FLW-0966] post-CTS hold WNS 11.9 ps
  [INFO FLW-0980] global-route setup WNS -17.5 ps
  [INFO FLW-0981] global-route hold WNS 6.1 ps

The sign-off command inside ``make signoff`` ended as below. electrical
failed only because its open row had nothing left under it, and record
compared with the figures of ``pass2``.

::

  SIGNOFF FAIL jsi (not signed off): 24 passed; failed: drc, electrical, record;
  open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels

With the open rows brought up to date (electrical removed, drc added), the
command ran again in full with ``--record`` on the same block and wrote the
figures of ``pass3`` to ``runs/signoff.csv``:

::

  SIGNOFF OPEN jsi (not signed off): 25 passed; open: drc, slack, clocks;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

The results that changed from ``pass2`` are listed below.

==========  ================================================================
Check       Result of ``pass3``
==========  ================================================================
electrical  passed: worst slew 301.9 ps against 320 ps, every port buffered
clocks      port register skew passed at every corner (SS 44.0 ps against
            45.5 ps, was 118.4 ps); clock pin slew at TT 76.8 ps on 25 of
            11,309 pins (was 110.9 ps on 65)
slack       setup/func/SS -16.2 ps, 33 of 25,337 endpoints, TNS -0.26 ns;
            hold -20.2 ps at SS, -9.0 ps at TT, -5.7 ps at FF on one shift
            path (``u_validator.word_data[12]`` to the SI of
            ``u_compactor.skid_code[110]``), both modes
drc         one marker of V1.S.2 (V1 corner-to-corner spacing with M2
            end-caps) at (76.57, 150.49) um, beside a via of
            ``clknet_leaf_63_u_escape.stage_clk``; the router reported none
ir          passed: 2.04% on both rails (``pass2`` 1.49% and 1.60%), at hold
            buffers in the west
==========  ================================================================

The worst slack of each mode and corner is listed below in ps.

======  ======  ==========  =============  =========
Mode    Corner  Setup WNS   Setup TNS      Hold WNS
======  ======  ==========  =============  =========
func    SS      -16.2       -255           -20.2
func    TT      +133.1      0              -9.0
func    FF      +190.9      0              -5.7
shift   SS      +5,313      0              -20.2
shift   TT      +5,519      0              -9.0
shift   FF      +5,635      0              -5.7
======  ======  ==========  =============  =========

The worst setup path ends at the enable of a gate copy,
``u_depth_stack.u_stage2_gate.u_icg_leaf28``, whose clock pin sits 104.9 ps
ahead of the launching register's (459 against 563 ps at SS). The copies
took the gate's lead from 326 ps to one leaf stage plus the balancing
difference between the two subtrees. The hold miss is a shift hop that the
last hold repair, at global routing, left with 10 ps of margin at its
estimate. Both are the kind of last violation that the routed ECO is for,
which did not complete on this block (``runs/eco.rst``).

Sign-off of the fourth pass
===========================

Run ``pass4`` is a clean clone of commit 41771a7, built with ``make grt``
and ``make final`` at 8 threads (detailed routing paused for 12 minutes
while a routed ECO trial needed the memory), and judged by
``signoff run signoff/jsi.toml`` without ``--record``. It differs from
``pass3`` in the SLVT clock tree, the depth stack's stage 2 enable, and the
kit's via resistances in the database (``runs/clock_tree.rst``). The
global-route hold margin of 20 ps and the V1 keep-out came later and are
not in it. The sign-off command ended as below; record failed because
``runs/signoff.csv`` holds ``pass3``, and clocks and drc failed only because
their open rows had nothing left under them.

::

  SIGNOFF FAIL jsi (not signed off): 24 passed; failed: drc, clocks, electrical, record;
  open: slack; not applicable: lock, frozen, antenna, rebuilt, levels

The figures of the two passes are listed below.

=================================  ======================  ======================
Figure                             ``pass3``               ``pass4``
=================================  ======================  ======================
Setup WNS func SS, TT, FF (ps)     -16.2, +133.1, +190.9   -1.9, +113.1, +169.9
Failing setup endpoints, TNS       33, -0.26 ns            4, -5.3 ps
Hold WNS SS, TT, FF (ps)           -20.2, -9.0, -5.7       +14.0, +8.9, +4.4
``clk`` mean arrival SS (ps)       513.3                   420.9
``clk`` register skew (ps)         80.2                    95.2
Port register skew (ps)            44.0                    22.7
Clock pin slew at TT (ps)          76.8 on 25 pins         57.1, none over 60
Slew over 320 ps at SS             none                    4 pins, worst 332 ps
IR drop (%)                        2.04                    1.66
DRC markers judged (one draw)      1 (V1.S.2)              0
Placed standard cells              78,195                  76,397
=================================  ======================  ======================

The worst setup path runs from the input ``m_axis_tready`` to
``u_tape_output.keep[0]``, no longer to a gate enable. Its port budget
counts from the register mean, and the capture register is clocked 50 ps
before it:

::

                              0.4100    0.8570 ^ input external delay
                    0.0266    0.0000    1.2672 v u_tape_output.keep[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                    0.0456    0.0112    1.3060 ^ u_tape_output.keep[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0019   slack (VIOLATED)

The spread over all ``clk`` registers grew from 80.2 to 95.2 ps, although
the balancing left them within 31 ps at the placement estimate: the leaves
of the tape output and tape packer moved apart once routed. The four slew
misses are data pins (``place13637/A``, ``_061707_/A``) at 332 ps against
320 ps. The drc draw of this run covered 72 of 357 windows and found no
judged marker, but the block was routed without the V1 keep-out, so the
gate-copy class of ``runs/drc.rst`` may sit in windows not drawn.

Routed ECO
==========

The ECO stage (``make eco``, ``flow/scripts/eco.tcl``) reads the routed
block before fill, the sign-off run's parasitics for the slow and the fast
corner, repairs design rules, setup and hold, legalizes only the new and
resized cells, removes the wires of every net whose pins changed or moved,
and routes again incrementally. It did not complete on any pass, so no
routed block of this project has been through it. Its trials on ``pass2``
and ``pass3`` are recorded in ``runs/eco.rst``: the RSZ-0074 stop below is
explained and fixed there, and on ``pass3`` repair reached -8.2 ps but
routing ended with 2,074 violations.

On the routed block of ``pass1`` it read the sign-off slack exactly
(-92.8 ps) and repair took setup to -20.4 ps by resizing 330 cells and
swapping pins on 132 (buffering failed on every net it tried, RSZ-0075),
with hold at +3.2 ps after one hold buffer. Its detailed routing then
stopped with DRT-1231, a pin of the single ``scan_en`` net of ``pass1``
without an access point, after 18 minutes and 24.5 GB. The stage now
removes the wires of such a net and routes again, up to three times, which
has not been run.

On ``pass2`` (sign-off setup -106.4 ps, hold -31.2 ps as the stage reads
it with the flow's constraints) repair stopped on its first setup move
with RSZ-0074 (no route tree from the global routes for net ``_022337_``),
twice: once with buffering removed from the move sequence, and once with
placement estimates loaded ahead of the parasitics. The cause was not
found, and the ECO was not run again in this pass.
