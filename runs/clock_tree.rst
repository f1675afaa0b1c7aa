.. ------------------------------------------------------------------
.. clock_tree.rst  Clock tree runs and the macro clock buffers
.. ------------------------------------------------------------------

==============================
Clock tree and macro clocks
==============================

The ``clk`` tree is built by the flow's tree builder with the 20 macro
clock pins taken off the net before it runs (``cts_prepare.tcl``). The post
tree hook (``post_cts.tcl``) reads the SDC again with the tree built, joins
the macros to the free-running part of the tree, repairs and legalizes.
All figures below are at the slow corner with placement-estimated wires.
The runs start from the placed database of run ``pass1``, the first full
pass to GDS, whose placed setup slack (+41.7 ps) matches run ``final2-12``.

Trial from an earlier placement
================================

A first trial of the hook on the placed database of ``final2-12`` joined
each macro to the leaf net whose arrival lay nearest the goal. Its walk of
the tree did not stop at the clock gates, so some macros were joined to
gated leaf nets, which stop with their gate. The walk was corrected to take
only buffers ahead of every clock gate. In that trial the registers' clock
arrivals spread from 402 to 527 ps (mean 465 ps) and the unit clock gates
were clocked at about 375 ps. Cloning each unit clock gate per group of
registers narrowed the registers' spread from 125 to 83 ps but left the gap
between gate and registers at about 85 ps, so the cloning was not kept. The
logs of that trial were not kept, so only these figures remain.

Run pass1-cts1: macros on register leaves
==========================================

The hook joined every macro pin straight to a leaf net of the register
tree. Five register files in the east chose the same leaf, which then
carried 296 fF:

::

  18  295.95  511.53  175.73  558.03 ^ clkbuf_5_22__f_clk_regs/Y (BUFx8_ASAP7_75t_L)
   8    5.80   40.49  192.27  750.29 ^ clkbuf_leaf_242_clk_regs/Y (BUFx8_ASAP7_75t_L)
                               -433.60   slack (VIOLATED)

Each register file clock pin has 25 fF, and the leaf buffer's slew of
511 ps delayed every register on that branch by about 280 ps. Before
repair, 2,323 endpoints failed, 1,636 of them in the tape packer. Repair
had run for ten minutes at -248 ps when the run was stopped.

Fix
---

Each macro now gets a BUFx8 of its own at its clock pins, and only the
buffer's input joins the tree. A tap feeds at most one macro buffer, and
the tap is chosen in three rounds, each correcting the macro's target by
the arrival error of the round before.

Run pass1-cts2
==============

The macros' clock pins now lie between 415 and 478 ps against a goal of
445 ps (the registers' mean of 465.5 ps less 20 ps), as the hook printed:

::

  [INFO FLW-0964] u_input_buffer.u_ram_even_high.u_macro/clk from clknet_3_0_0_clk_regs at 440.9 ps, registers' mean 465.5 ps
  [INFO FLW-0964] u_tape_buffer.g_macro\[7\].u_ram.u_macro/wclk from delaynet_4_clk at 415.4 ps, registers' mean 465.5 ps

The figures before and after the fix are listed below.

=====================================  ============  ============
Figure                                 pass1-cts1    pass1-cts2
=====================================  ============  ============
Setup WNS before repair (ps)           -433.6        -181.4
Setup TNS before repair (ps)           -379,327      -3,228
Failing setup endpoints before repair  2,323         203
Worst hold slack before repair (ps)    not read      -68.8
Setup WNS after repair (ps)            stopped       +10.4
Hold WNS after repair (ps)             stopped       -19.5
=====================================  ============  ============

Repair took 23 minutes. It inserted 280 buffers and 501 hold buffers,
resized 568 cells and ended with ``RSZ-0064`` (hold not repaired within
its 15 ps margin at every endpoint).

Clock gates and skew
====================

The remaining setup misses before repair were clock-gate enables of the
back, led by the compactor's skid gate (-181 ps). The tree clocks each unit
gate early by the delay of its gated subtree, 130 to 175 ps at the
compactor and depth stack gates, and the hold chain from the tape buffer
to those enables is long. Repair closed them.

The tree does not balance the gated subtrees against the free registers.
The register arrivals spread from 196 to 530 ps, a skew of 334 ps, with the
front's gated registers earliest and the back's latest:

::

  196.16         network latency u_escape.escape_data[476]$_DFF_P_/CLK
          530.12 network latency u_tape_packer.g_row[2].g_entry[4].entry_value[22]$_DFF_P_/CLK
  ---------------
  196.16  530.12 latency
          333.95 skew

Experiment: clock gate lead before the tree
============================================

To let placement repair the enables, a copy of the flow gave each unit
clock gate an ideal latency of -150 ps and each entry gate -60 ps before
the tree, with zero latency on every register pin (run ``exp-icg``, 4
threads, same netlist). Placement met the enables with these leads (WNS
+40.8 ps at the 40 ps margin). After the tree, before repair, the run was
worse than ``pass1-cts2``: WNS -458 ps at the tape output's clock gate and
a worst hold slack of -412 ps. The change was not kept.

The cause was found later by timing the saved tree database of ``exp-icg``
again with its own constraints. The leads were written as
``set_clock_latency`` on 11,382 pins, and the placement stage wrote them
into the constraints that the tree stage reads. There they still override
the propagated clock at those pins. The launching registers of the worst
hold path keep an ideal latency of 0 ps while the register file they feed
is clocked through the built tree at 493 ps, and the clock gate keeps its
ideal -150 ps while the input it checks is timed against the tree:

::

   0.00    0.00   clock network delay (ideal)
   0.00    0.00 ^ u_tape_packer.g_row[2].g_entry[15].entry_value[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   4.54  493.20 ^ u_tape_buffer.g_macro[7].u_ram.u_macro/wclk (fakeregfile_128x64)
        -425.08   slack (VIOLATED)

  -150.00  759.00   clock network delay (ideal)
         732.00 ^ u_tape_output.u_data_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
        -510.02   slack (VIOLATED)

The figures therefore measured leftover annotations, not the tree. The tree
builder also ignores pin latencies, so the leads would not have been built
even with the annotations removed. Both reasons rule out leads written in
the constraints as the way to balance the gated groups. These figures were
read with the fitted layer RC of pass2, so they differ by a few picoseconds
from the first reading.

Leaf balancing (run pass2)
==========================

Cause
-----

On the routed block of ``pass1``, timed with its OpenRCX parasitics at SS
by ``flow/scripts/clock_table.tcl``, the ``clk`` registers arrive between
378 and 526 ps (spread 140.9 ps, mean 418.6 ps). The tree builder puts every
clock gate on its tree for macros, which it balances against the register
tree only as a whole. Each gated subtree is then as deep as its own fanout
needs. The unit gates of the front (escape, validator, compactor) arrive
early, and the tape packer's 48 entry gates, each on two levels below a
gate that already lies at 411 ps, arrive latest. Per unit, on ``pass1``'s
tree at placement estimate:

::

  u_escape                         n= 1879 min 402.5 mean 442.5 max 462.6
  u_validator                      n= 1066 min 411.7 mean 448.3 max 468.4
  u_tape_packer.entry              n= 1488 min 469.6 mean 496.5 max 530.1
  free u_tape_packer               n=  147 min 470.3 mean 516.3 max 524.0

Structure chosen
----------------

The tree builder's tree is kept, clock gates included, and every early leaf
is delayed after it is built (``flow/scripts/clock_balance.tcl``, sourced by
the post-tree hook before the macros join and before repair). The hook
walks the tree from the clock port through buffers, inverters and clock
gates. Each net gets the mean arrival of the registers it clocks and the
latest leaf mean below it. The target is the arrival below which 99% of the
registers lie. From the root down, a net takes a chain of ``BUFx2`` cells
ahead of its driving cell when every leaf below it is early by at least
half a buffer, counting the buffers already placed above it, so that few
buffers are needed. Two more passes correct only the leaves that the
estimated step (25 ps) left over, and registers that share a net with tree
cells are split onto a buffer of their own. The buffers are placed on the
driver and legalized with the rest.

Cloning each clock gate per leaf group was tried on an earlier placement
and left the gap between gate and registers (section on the trial above),
and leads written in the constraints were ruled out by ``exp-icg``. Delay
insertion keeps the gates where placement put them, at their register
groups, and needs no change to the tree builder.

Figures
-------

The flow's own lines of ``pass2`` (fitted layer RC, placement estimate,
SS), before and after balancing:

::

  [INFO FLW-1100] clk before balancing: 11082 registers from 450.3 to 638.0 ps
  [INFO FLW-1101] clk pass 0: 253 buffers toward 598.0 ps, registers from 536.4 to 636.5 ps
  [INFO FLW-1101] clk pass 1: 64 buffers toward 598.0 ps, registers from 582.0 to 622.5 ps
  [INFO FLW-1101] clk pass 2: 16 buffers toward 598.0 ps, registers from 583.8 to 622.5 ps
  [INFO FLW-1103] 333 balancing buffers inserted

The ``pclk`` registers lie within 5 ps (139.5 to 144.4 ps) and needed no
buffer.

The balance did not survive the rest of the hook. Timed again at placement
estimate on the saved tree database (``4_cts.odb``, after repair and
legalization), the ``clk`` registers lie between 521.2 and 662.1 ps, with
the compactor's gated groups earliest (mean 549.5 ps) and the input
buffer's free registers latest (up to 662.1 ps). Two causes are seen in the
hook's own lines:

- The macro clock buffers join taps after the balancing, and three of the
  four input buffer macros chose a balancing buffer's net (``clkbalnet_160``,
  ``_151``, ``_161``). A ``BUFx2`` then drives a ``BUFx8`` and its wire to the
  macro, which delays every register on that branch. The tree report before
  repair already shows ``u_input_buffer.read_pending`` at 659.6 ps.
- Repair after the balancing resized or swapped the threshold voltage of
  some tree cells and of the tree builder's dummy loads (three balancing
  buffers and five tree buffers were found in SLVT afterwards). Why the
  compactor's groups came out about 60 ps earlier was not traced.

The macro clock pins lie between 533.0 and 597.5 ps against a goal of
581.4 ps (the registers' mean of 601.4 ps less the 20 ps lead).

The insertion delay rose from about 460 ps to about 600 ps. With the 5%
early and late derates of the constraints, the part of the tree that two
registers do not share costs hold and setup margin in proportion, and the
repair after the tree added 8,232 hold buffers (``pass1``: 501 there, and
13,294 in all after global routing).

Trials on the placement of pass2
--------------------------------

The worst path of ``pass2`` at global routing (-117.3 ps) shows both
faults. A balancing buffer behind a tree buffer loaded by a macro clock
wire takes 132 ps, and the depth stack's second gate is clocked 326 ps
ahead of the registers that launch its enable:

::

     6   46.8   84.1   36.7  373.0 ^ delaybuf_11_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.1   21.5  132.2  505.2 ^ clkbal_120/Y (BUFx2_ASAP7_75t_R)
    ...
                19.3    0.4  677.7 ^ u_depth_stack.d1_level[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                12.2    0.3 1259.9 ^ u_depth_stack.u_stage2_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
                            -117.3   slack (VIOLATED)

Two trials ran the tree stage again on ``pass2``'s placement, at 4 and 3
threads, while ``pass2`` was routed. ``exp-hold`` takes taps for the macros
only from the tree builder's buffers and holds the 3,143 tree cells and
dummy loads fixed during repair. ``exp-gate`` also replaces every clock gate
that has buffers below it by a buffer and puts a copy of the gate after each
leaf buffer of its subtree (61 gates, 1,053 copies), ahead of the balancing.

==========================================  ========  ========  ========
Figure                                      pass2     exp-hold  exp-gate
==========================================  ========  ========  ========
Post-CTS setup WNS (ps)                     -62.6     -5.7      -6.8
Post-CTS hold WNS (ps)                      +11.1     +11.1     +11.4
Hold buffers inserted after the tree        8,232     4,102     3,102
Global-route setup WNS (ps)                 -117.3    -55.5     -35.0
Global-route hold WNS (ps)                  -7.1      -0.6      +9.5
==========================================  ========  ========  ========

The first two fixes are in the flow from commit f89167e. The gate copies
gained another 20.5 ps of setup at global routing and met hold there, but
they are kept as a trial script and not yet in the flow, because neither
trial was routed in detail and the copies' names have not been through the
sign-off checks (structure, equivalence and the clock gate proof).

Fixes still to make: join the macros before balancing and balance again
after the join, and raise early leaves by less than the full depth (the
target at a lower quantile, with the late leaves sped up instead), since
every picosecond of added depth that registers do not share is paid twice
through the derates.

Gate copies in the flow (run pass3)
===================================

Run ``pass3`` took the gate copies into the flow, with the strongest gate,
``ICGx8DC_ASAP7_75t_R``, because each copy drives a leaf net that a
``BUFx8`` drove before. With ``ICGx4`` on the global-routed tree of
``exp-gate`` the worst estimated clock pin slew had risen from 41 to 59 ps.
The constraints are read again after the copies, the balancing and the
macro join, just before repair, so that the port budgets count from the
mean the repair will see. The hook printed:

::

  [INFO FLW-1121] 61 clock gates moved to 1053 leaf copies
  [INFO FLW-1100] clk before balancing: 11082 registers from 472.8 to 594.2 ps
  [INFO FLW-1101] clk pass 2: 3 buffers toward 570.0 ps, registers from 554.9 to 605.6 ps
  [INFO FLW-1103] 371 balancing buffers inserted

The routed block, timed by ``flow/scripts/clock_table.tcl`` with the
sign-off run's parasitics and without the OCV derates, gives the figures
below in ps.

==============================  ========  ========  ========  ========
Figure                          pass2 SS  pass3 SS  pass3 TT  pass3 FF
==============================  ========  ========  ========  ========
``clk`` register mean           512.8     513.3     370.7     288.8
``clk`` register range          447.0 to  477.0 to  351.0 to  274.5 to
                                632.5     557.4     407.5     325.1
``clk`` register spread         185.5     80.4      56.5      50.6
Macro clock pin mean            493.2     512.1     369.1     287.1
``pclk`` register range         n/a       125.8 to  88.5 to   67.5 to
                                          129.6     91.7      70.5
Port register skew (sign-off)   118.4     44.0      36.8      36.3
==============================  ========  ========  ========  ========

The port registers now lie within the sign-off bar at every corner. The
spread over all ``clk`` registers fell from 185.5 to 80.4 ps at SS, which
still misses the 60 ps target. The macro clock pins lie only 1.2 ps ahead
of the register mean at SS, against the planned lead of about 20 ps,
because the taps are now taken only from the tree builder's buffers, whose
arrivals after balancing lie near the mean. Clock pin slew at TT is 76.8 ps
on 25 of 11,309 pins, all tape packer entry registers on leaves that a
gate copy drives across the output lanes (``pass2``: 110.9 ps on 65 pins).

``runs/clock_tree_pass3.png`` draws the tree with each sink coloured by its
arrival against the mean (``make tree-picture``); ``runs/clock_tree_pass2.png``
is the same picture of ``pass2``. The late sinks of ``pass3`` lie in the
tape output columns in the east, and a few groups in the west.

Tree trials for the fourth pass
===============================

Cause
-----

On the routed block of ``pass3`` the ``clk`` registers sit at a mean of
513.3 ps at SS. Below each clock gate the tree builder builds a subtree of
its own, so a gated register is as deep as the tree down to its gate plus
the gate's subtree, and the balancing then raises every other leaf to the
arrival of 99% of the registers. With the 5% derates on the part of the
tree that launch and capture do not share, that depth costs both checks.
Two ways to make the tree shallower were tried on the placement of
``pass3``, rebuilt bit for bit (``make signoff`` of commit dfa7e35), at 4
threads, judged at the tree and at global routing.

Gates split into register groups
--------------------------------

``flow/scripts/clock_gate_group.tcl`` (commit 2c0a013) split every gate
before the tree into copies of at most 24 sinks within a 24 um
half-perimeter, each placed at its group, and the tree builder then built
only the port nets (``-clk_nets``). The 61 gates became 897 copies, which
the tree builder clusters as macro sinks in a tree of their own, beside a
tree for the 2,327 free-running registers. The table gives the register
arrivals before balancing, at SS with placement estimates, and the flow's
own slack lines. The register arrivals of trials without a repair were
read on the snapshot after the tree (``CTS_SNAPSHOTS``) without derates.

=======  ==========================================  ==============  ===========  =========  ============
Trial    Setting                                     Registers (ps)  Post-CTS     Hold       Global route
                                                                     setup, hold  buffers    setup, hold
=======  ==========================================  ==============  ===========  =========  ============
pass3    gate copies after the leaves, LVT           472.8 to 594.2  -27.1, 11.9  9,349      -17.5, 6.1
cts-a    groups, LVT, tree builder's defaults        339.7 to 469.1  2.2, 13.3    5,034      -178.8, -34.2
cts-b    groups, SLVT, macro sinks 8 within 30 um    305.8 to 387.5  10.6, 14.2   5,283      -43.1, 8.1
cts-c    groups, LVT, no balancing                   323.5 to 446.7  not run      not run    not run
cts-d    as cts-c, leaves of 16 within 25 um,        309.8 to 418.5  not run      not run    not run
         buffers every 50 um
cts-g    as cts-d, free registers behind group       280.5 to 480.4  not run      not run    not run
         buffers, one tree of 1,060 sinks
cts-h2   as cts-d, SLVT, macro sinks 8 within 30 um  289.5 to 384.8  -2.3, 14.7   4,485      -71.6, -8.9
cts-h3   as cts-d, LVT, macro sinks 4 within 30 um   318.5 to 439.5  2.0, 12.6    4,911      -86.0, 3.5
cts-j    gate copies after the leaves, SLVT          405.5 to 505.0  4.0, 8.5     8,589      stopped
=======  ==========================================  ==============  ===========  =========  ============

The groups took about 130 ps off the insertion delay and halved the hold
buffers at the tree, but every trial with them missed at global routing by
far more than ``pass3``. The worst path of ``cts-h2`` there ends at the
enable of a copy of the compactor's stage 2 gate, launched from the tape
packer's room check:

::

     8   33.3   53.7   51.2 1196.4 ^ clkbuf_leaf_40_clk/Y (BUFx8_ASAP7_75t_SL)
                54.2    2.7 1199.1 ^ u_compactor.u_stage2_pass_gate.u_icg_group2/CLK (ICGx8DC_ASAP7_75t_SL)
                      -56.6 1115.4   library setup time
                             -71.6   slack (VIOLATED)

A leaf buffer of the macro tree drives eight gate copies and their wire,
so the gate's clock pin sees a slow edge and its setup time grows to
57 ps, on top of a lead of 73 ps over the launching register. The copies of
one gate also lie across their unit, so the enable net is long. In
``cts-a`` the tree builder's default of four copies within 94 um gave the
same paths at -179 ps. Putting the free registers behind group buffers as
well (``cts-g``) gave one tree of few levels with heavy nets, and the
spread grew to 200 ps. The group code left the flow in commit 2e4e26e.

SLVT tree
---------

The fourth pass keeps the gate copies after the leaves and builds every
cell that the flow puts in the tree in SLVT: the tree builder's buffers,
the gate copies (``ICGx8DC_ASAP7_75t_SL``), the buffers at the gates' old
places, the macro clock buffers and the balancing buffers (``BUFx2``, with
a 20 ps step). On the same placement (``cts-j``) the registers arrived
between 405.5 and 505.0 ps before balancing, about 70 to 90 ps earlier
than in ``pass3``, and between 488.1 and 517.8 ps after it. Its global
routing was stopped once the fourth pass had reached the same point with
the changed RTL.

Run ``pass4`` is a clean clone of commit 41771a7 built with ``make grt``
and then ``make final``, with the SLVT tree, the depth stack's new stage 2
enable (``runs/clock_gates.rst``) and the kit's via resistances in the
database. The flow's own lines, at SS with placement estimates up to the
tree and global-route estimates after it:

::

  [INFO FLW-1121] 61 clock gates moved to 1027 leaf copies
  [INFO FLW-1100] clk before balancing: 11082 registers from 388.1 to 478.3 ps
  [INFO FLW-1101] clk pass 2: 23 buffers toward 476.1 ps, registers from 462.8 to 494.1 ps
  [INFO FLW-1103] 1260 balancing buffers inserted
  [INFO FLW-0965] post-CTS setup WNS -14.2 ps
  [INFO FLW-0966] post-CTS hold WNS 12.9 ps
  [INFO FLW-0980] global-route setup WNS -16.1 ps
  [INFO FLW-0981] global-route hold WNS 6.9 ps

The figures of the two passes at the same stages are listed below.

=========================================  ===============  ===============
Figure                                     ``pass3``        ``pass4``
=========================================  ===============  ===============
``clk`` registers after balancing (ps)     554.9 to 605.6   462.8 to 494.1
Registers' mean at the macro join (ps)     573.5            481.5
Macro clock pins (ps)                      548.3 to 566.7   449.8 to 476.3
Balancing buffers                          371              1,260
Hold buffers after the tree                9,349            7,887
Hold buffers at global routing             1,275            147
Post-CTS setup, hold (ps)                  -27.1, 11.9      -14.2, 12.9
Global-route setup, hold (ps)              -17.5, 6.1       -16.1, 6.9
=========================================  ===============  ===============

The tree is 92 ps shallower at the estimate and its registers lie within
31 ps instead of 51 ps. The second balancing pass moved 970 groups of
registers behind buffers of their own, because the 20 ps step of one
``BUFx2`` is an estimate that the SLVT tree does not meet everywhere, so
the balancing buffers rose from 371 to 1,260, while the hold buffers fell
by 2,590. The global-route setup slack gained only 1.4 ps, but its worst
paths no longer end at gate copy enables. The worst runs from the input
``m_axis_tready``, whose budget counts from the register mean (497 ps at
the global-route estimate), to ``u_tape_buffer.last_flag[71]``, which is
clocked at 429 ps, so the port path loses 68 ps to that register's early
clock:

::

                      410.0  907.0 v input external delay
                12.9    0.1 1308.7 v u_tape_buffer.last_flag[71]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                16.2    0.6 1338.3 ^ u_tape_buffer.last_flag[71]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -16.1   slack (VIOLATED)

Not checked here
================

The skew at the port registers against the sign-off limit (5% of the
period or 30 ps from the mean) is judged by the sign-off run. The hold
slack of -19.5 ps is before the repair at global routing.

Port capture registers one step later (trial pass6)
===================================================

Cause
-----

In ``pass4`` and ``pass5`` the only setup misses at sign-off were paths
from the input ``m_axis_tready`` (-1.9 and -5.3 ps at func SS). The port
budget of 410 ps counts from the register nearest the mean clock arrival,
and the path after the port crosses about 200 um through the stall logic
of the tape output, tape buffer and tape packer (``runs/signoff.rst``).
Timing repair at global route stopped on them at -4.5 ps against its
15 ps margin, and the routed ECO gained 0.3 ps by sizing. The tree cannot
help such a path by balancing, since its launch does not move with the
capture register's leaf; the capture clock can move later where the
register has room on the paths that it launches.

Fix
---

``flow/scripts/port_skew.tcl`` runs in the tree hook after the constraints
are read again and before repair. Each register whose worst setup slack
from a data input port is under 20 ps at the placement estimate takes one
balancing buffer (``BUFx2``, about 20 ps at SS) ahead of its clock pin, if
the paths that it launches keep 60 ps of slack and its clock stays within
25 ps after the register mean (so that the port register skew stays within
the limit of 5% of the period). Registers of one leaf share the buffer.
The constraints are then read again, since the mean moves.

Trial ``pass6`` ran the tree and global-route stages of commit 7af0a53
on the placed database of ``pass5``, which ``make`` reproduces exactly up
to that point (``runs/runs.rst``):

==============================================  ==============  ==============  ==============
Figure                                          ``pass5``       ``pass6``       ``pass6c``
==============================================  ==============  ==============  ==============
Slack threshold at the tree (ps)                n/a             20              40
Registers under the threshold from a port       n/a             241             251
... with room after them and not late           n/a             236             243
Registers delayed, buffers                      0               236, 36         243, 36
Hold buffers after the tree                     7,887           7,933           7,928
Post-CTS setup, hold (ps)                       -14.2, +12.9    -1.2, +12.9     -1.2, +12.9
Slew repair at global route (pins, buffers)     39, 73          174, 246        162, 214
Setup repair at global route, end (ps)          -4.5            -11.9           +15.6
Hold buffers at global route                    147             59              177
Global-route setup, hold (ps)                   -16.1, +6.9     -15.5, +7.9     +8.5, +9.7
==============================================  ==============  ==============  ==============

The delayed registers are 131 of the tape buffer, 90 of the tape packer
and 15 of the tape output. The slew repair at global route of ``pass6``
also aims 30% under the limit (``flow/config.mk``, was 10%), which
accounts for the rise in slew buffers there. At global route the port
paths still end the repair (-11.9 ps against the 15 ps margin, at
``u_tape_buffer.last_flag[55]``, which had more than 20 ps at the tree
and was not delayed), so the gain at the tree estimate did not hold
through global routing.

Trial ``pass6c`` ran the same steps with the threshold at 40 ps (commit
159ed7f makes it the flow's), once at 4 and once at 8 threads with the same
figures. Seven more registers were delayed, and repair at global route then
ended 0.6 ps above its 15 ps margin, so global route reads +8.5 ps setup
and +9.7 ps hold, the first positive global-route setup of any pass. Which
of the seven registers made the difference was not examined, and
``pass6c`` has not been routed; the routed trial is ``pass6``, with the
20 ps threshold.

Routed trial pass6
------------------

``pass6`` (20 ps threshold) was routed and finished with ``make stage``
(detailed route 0 violations after 7 iterations) and judged by the
sign-off command's timing group alone (``signoff run signoff/jsi.toml
--only timing``, from a clone of commit 7af0a53), which extracts the block
itself. Figures from its reports:

=======  ======  ====================================  ===================
Mode     Corner  Setup WNS                             Hold WNS
=======  ======  ====================================  ===================
func     SS      -9.1 ps (4 endpoints, TNS -28.2 ps)   +11.7 ps
func     TT      +108.0 ps                             +2.7 ps
func     FF      +165.1 ps                             -2.1 ps (2 endpoints)
shift    SS      met                                   +11.7 ps
shift    TT      met                                   +2.7 ps
shift    FF      met                                   -2.1 ps (2 endpoints)
=======  ======  ====================================  ===================

- Electrical passed (13 of 13): the slow net of release 1.1 is repaired by
  the 30% slew margin at global route, and no other pin is over.
- Setup at SS is worse than ``pass5`` (-5.3 ps), on the same
  ``m_axis_tready`` paths, as its global-route figure (-15.5 ps) foretold.
  The threshold of 40 ps (``pass6c``) is the change meant for it, not yet
  routed.
- Hold at FF is a new miss of -2.1 ps at a macro data input
  (``u_input_stage.stage_data[507]`` to ``wd_in[251]`` of
  ``u_input_buffer.u_ram_odd_high``), where ``pass5`` read +4.1 ps; its
  cause was not examined in this session.
- The timing group ended in SIGNOFF FAIL (6 passed; clocks failed; slack
  open), and no other group was run. sdc, constrained and exceptions
  passed.
- Clocks failed on two counts that the port skew step caused:

  - port register skew at func SS: ``u_tape_output.keep[8]`` is clocked
    at 473.8 ps against a mean of 422.6 ps, 51.1 ps after it against the
    limit of 45.5 ps (3 of 1,401 port registers over; 1 at TT, 46.2 ps).
    The step's own test (at most 25 ps after the mean, with a 20 ps step)
    is made on the placement estimate before repair, and the delayed leaf
    came out about 30 ps later than that at sign-off;
  - clock pin slew at TT: 61.7 ps against 60 ps on 6 of 11,309 pins under
    one of the step's ``BUFx2`` buffers (``u_tape_packer`` entry
    registers), which drives every delayed register of its leaf without a
    limit on their number.

  Both come from the step as committed, and so also stand in the flow
  with the 40 ps threshold (``pass6c``), whose clocks were not judged.
  A cap on the registers behind one buffer, or a stronger buffer, and a
  margin on the lateness test are the fixes to try; none was made in this
  session.


Causes read again after pass6
-----------------------------

The clocks failures of ``pass6`` were read on its routed database with the
sign-off command's parasitics of that trial (SS and TT), in OpenROAD with
the kit's Liberty of each corner:

- The 6 pins over the clock pin slew limit at TT are not under a port skew
  buffer. They are the registers of ``u_tape_packer.g_row[0].g_entry[0]``
  behind the gate copy ``u_entry_gate.u_icg_leaf0``, which stands at
  (137.2, 52.7) um while its seven registers lie around (157, 60) um: the
  copy takes the place of its leaf buffer, and that buffer lay 26 um from
  the registers. On the tree of ``pass5`` (the same placement) 77 of the
  1,027 gate copies stand more than 10 um from their registers' centre
  (71 in the tape packer, 4 in the compactor, one each in the escape unit
  and the classifier), up to 37.9 um. The earlier reading above,
  which put these pins under a port skew buffer, was wrong.
- The late port registers lie on the leaves 202 and 209 of the east tape
  output columns (``clknet_5_28__leaf_clk_regs``, whose buffer drives nine
  loads over about 90 um). On those two leaves sign-off read the leaf 33
  to 35 ps later, relative to the register mean, than the global-route
  estimate of the same trial; over the other 34 port skew groups it read
  between 14 ps earlier and 11 ps later. The step's buffers themselves
  added 18 to 46 ps at SS where 20 was planned, the most where one buffer
  drove registers spread over 28 to 35 um (65 ps of slew at SS on one
  of them).
- Hold at FF at ``wd_in[251]`` of ``u_input_buffer.u_ram_odd_high``: the
  global-route estimate of the trial read +13.3 ps where sign-off read
  -2.1 ps. Sign-off clocks the launching register 14.2 ps earlier and the
  macro 11.1 ps earlier than the estimate, and its data path is 12.3 ps
  shorter, 12.2 ps of it on the last net into the macro pin (24.9 ps of
  wire delay estimated, 12.7 ps extracted). The flow's global-route hold
  margin is 10 ps; the routed ECO of ``make signoff`` repairs hold on the
  sign-off parasitics of the fast corner, and did not run in the trial.

Fixes after pass6
-----------------

Three trials ran the tree and global-route stages from the placed database
of ``pass5`` (``make stage``, 8 threads for ``pass7`` and ``pass7c``, 4 for
``pass7b``):

===========================================  ============  ============  ============
Figure                                       ``pass7``     ``pass7b``    ``pass7c``
===========================================  ============  ============  ============
Registers per port skew buffer, box          8, 10 um      10, 15 um     10, 15 um
Register mean for the step's test            before macro  at the step   at the step
Leaves with a clock hop over 80 um skipped   no            no            yes
Gate copies moved to their registers         no            no            77
Registers delayed, buffers                   243, 55       243, 39       239, 37
Post-CTS setup, hold (ps)                    -12.0, +12.9  -12.3, +12.9  -13.0, +13.2
Global-route setup, hold (ps)                +9.7, +9.9    -6.7, +5.9    -19.2, +8.8
Worst endpoint at global route               keep[0]       keep[0]       gate copy ENA
===========================================  ============  ============  ============

Global route had no overflow in ``pass7``. In ``pass7c`` the setup repair
at global route ended on the enable of the gate copy
``u_tape_output.u_data_gate.u_icg_leaf34`` with 50 endpoints under its
margin. Its setup is 12.5 ps below ``pass7b``, which differs from it only
in the hop test and the moved copies, so moving the far gate copies to
their registers is not in the flow. The differences between
``pass7`` and ``pass7b`` are within what the repair at global route varies
by on small changes (``pass6c`` against ``pass6``), so ``pass7``, the one
measured good, is what the flow keeps:

- Port skew step (``flow/scripts/port_skew.tcl``): registers of one leaf
  are grouped, at most ``JSI_PORT_SKEW_FANOUT`` (8) within a box of
  ``JSI_PORT_SKEW_SPAN`` (10 um) per buffer, and each group is timed with
  its buffer in place and undone if its latest register is then more than
  25 ps after the register mean. In ``pass7`` none was undone (latest
  24.7 ps at the tree). Each buffer carries the database property
  ``jsi_port_skew``.
- At the global-route estimate of ``pass7`` (SS) the latest group lies
  44.5 ps after the mean, on leaf 209, and the worst clock pin slew at TT
  reads 65.8 ps, at the registers of the gate copy
  ``u_tape_packer.g_row[1].g_entry[9].u_entry_gate.u_icg_leaf2``, 18 um
  from them. Both are therefore expected at sign-off too.
- Routed ECO (``flow/scripts/eco.tcl``): before repair, on the sign-off
  parasitics, a port skew group whose latest register lies more than
  ``JSI_ECO_PORT_LATE`` (40 ps) after the clk register mean goes back
  onto its leaf, and repair then sees its port paths. The piece was run
  alone on the routed database of ``pass6`` with its sign-off SS
  parasitics, with the property set on the trial's 36 buffers of the step:
  it put the two groups of leaves 209 and 202 back (51.6 and 43.1 ps after
  the mean, 6 registers), and setup WNS then read -14.8 ps in that
  session. The whole ECO stage with it has not run before the release
  run.
- The far gate copies stay open: the clock pin slew at TT is listed in
  ``signoff/pending`` with this cause.

Release run pass8
-----------------

The release run (``runs/release.rst``) built the tree of ``pass7`` again
(243 registers behind 55 buffers, post-CTS -12.0 ps). On the sign-off
parasitics the routed ECO put back one group of 3 registers on leaf 209
(43.8 ps after the mean). Sign-off then read:

- port register skew 38.7 ps at SS (``u_tape_output.keep[8]``), 36.7 ps
  at TT, 35.5 ps at FF, against 45.5 ps: met;
- setup +4.4 ps at func SS, the port paths from ``m_axis_tready`` no longer
  the worst (the worst is inside the tape packer);
- clock pin slew 67.7 ps at TT on the 6 registers of
  ``u_tape_packer.g_row[0].g_entry[0]`` behind the far gate copy, as
  foreseen, listed;
- ``clk`` at SS (clock table on sign-off parasitics): mean 419.5 ps,
  382.2 to 462.0 ps (79.8 ps), macros 8.1 ps ahead of the mean; at TT mean
  314.1 ps, spread 60.2 ps, lead 9.6 ps; at FF mean 256.8 ps, spread
  55.1 ps, lead 10.6 ps.

Gate copies by their registers
------------------------------

The tree builder clusters a gate's registers into leaves and places each
leaf buffer for its cluster as a whole; the gate copy then took the leaf
buffer's place. The clone step (``flow/scripts/clock_gate_clone.tcl``)
now lets the registers of each copy decide where the last clock stage
stands: a copy's registers are halved along the longer side of their box
until each part spans at most ``JSI_GATE_COPY_SPAN`` um (half perimeter),
and each part is driven from its centre, either by the copy itself and
further copies fed from the same leaf net (mode ``copies``) or by clock
buffers behind the copy, which then stays beside its leaf buffer (mode
``buffers``). A copy whose registers fit and whose centre lies within
``JSI_GATE_COPY_FAR`` (10 um) is left as it is.

Six trials ran the tree and global-route stages from the placed database
of ``pass5`` (``make stage``, 4 threads, three at a time). Slew, copy
distance, copy span and enable slack come from a separate global route
and estimate of each trial's ``5_1_grt.odb`` with the kit's TT Liberty;
setup, hold and overflow are the flow's own at global route. ``pass9a``
to ``pass9c`` ran an earlier form of the step that also kept copies with
under 40 ps (``pass9c``: 0 ps) of enable setup slack before repair in
place; before repair the copies' enable slack is not meaningful (median
-80 ps over the 131 candidates), so that test is not in the flow.

==========  ========  ========  ========  ========  ========  ========  ========  =========  ========  ========  ========
Trial       Mode      Span      Copies    Cells     TT slew   Pins >    Farthest  Setup      Hold      Worst     Overflow
                      (um)      changed   added     (ps)      55 ps     copy      (ps)       (ps)      enable
                                                                        (um)                           (ps)
==========  ========  ========  ========  ========  ========  ========  ========  =========  ========  ========  ========
``pass7``   none      none      0         0         65.8      7         37.9      +9.7       +9.9      82.9      0
``pass9a``  copies    none      77        0         54.8      0         10.0      -22.1      +4.4      143.3     0
``pass9b``  copies    20        131       138       47.0      0         10.0      +0.8       +9.7      98.0      0
``pass9c``  copies    20        13        8         57.9      6         37.9      -3.7       +3.5      121.8     0
``pass9d``  buffers   20        131       269       not read  not read  not read  about -12  stopped   not read  not read
``pass9e``  copies    25        107       80        44.1      0         10.0      -2.3       +9.2      94.8      0
``pass9f``  buffers   25        107       187       not read  not read  not read  -3.5       +1.8      not read  0
==========  ========  ========  ========  ========  ========  ========  ========  =========  ========  ========  ========

The enable slack column is the worst over all gate copies at TT on the
separate estimate; at SS that estimate read -20.7 ps on ``pass7``, on the
same copy of ``u_tape_output.u_data_gate``, which no trial moved.
``pass9d`` was stopped during hold repair at global route; its setup
figure is the last row of the setup repair there, and it was not read
further.

- Buffers behind the copies raised the balancing target by 12 ps (488 ps
  against 476 ps) and added 400 to 540 balancing buffers, and lost setup
  or hold at global route: that mode is not the flow's default.
- Copies at a span of 20 um (``pass9b``) read -21.8 ps of hold at TT on
  the separate estimate (11 endpoints under zero, the worst a scan input
  port into a register of the tape output), where ``pass7`` read -1.5 ps
  (one endpoint) and ``pass9e`` -0.9 ps (one endpoint). The flow repairs
  hold at SS and FF only.
- ``pass9e`` meets the slew goal of 55 ps at TT with no overflow and hold
  within 0.7 ps of ``pass7``. Its global-route setup, -2.3 ps, is 12 ps
  below ``pass7``'s +9.7 ps, so the readiness test of setup no worse than
  ``pass7`` is not met; ``pass8`` built the same tree as ``pass7`` and
  read +2.1 ps at global route, which bounds how far the figure moves
  between runs of one configuration. The flow takes the settings of
  ``pass9e`` (``copies``, 25 um, 10 um).

The release attempt ``pass10`` (``runs/release.rst``, section 5) built
this tree again on the placement of ``pass8``: post-CTS -12.1 ps and
+7.9 ps, as in ``pass9e``, and global route +13.3 ps setup and +9.6 ps
hold with no overflow, the readiness figures of ``pass7`` (+9.7 ps,
+9.9 ps) being met for setup and missed by 0.3 ps for hold. On its routed
block before the ECO, with the sign-off command's TT extraction read in
OpenROAD, the worst register clock pin slew at TT is 44.5 ps with no pin
over 55 ps, against 67.7 ps on 6 pins at sign-off in ``pass8``. The
sign-off run of that block (the ECO wrote nothing) read 44.1 ps at TT,
0 of 11,309 pins over 60 ps, and passed its clocks check.
