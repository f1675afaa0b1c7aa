.. ------------------------------------------------------------------
.. hold.rst  Hold buffers of run pass1 by class
.. ------------------------------------------------------------------

==========================
Hold buffers by class
==========================

1 Method
========

Hold repair in run ``pass1`` ran after clock tree synthesis and again after
global routing, with ``scan_en`` and ``test_mode`` free, so that it also
repaired the scan shift paths. ``repair_timing`` names each hold buffer
``hold<n>``, and every one in ``pass1`` is a ``BUFx2_ASAP7_75t_R``. The placed
database of ``pass1`` has none.

``checks/hold_classes.tcl`` finds these buffers and classes each one by the
pin that it protects. It walks the fan-out cone of the buffer through
further hold buffers and logic to the first flop, clock gate, macro or
output port. The classes are listed below.

==========  =============================================================
Class       Pins
==========  =============================================================
scan        SI of a scan flop
macro       any input of a ``fakeram7_64x256`` or ``fakeregfile_128x64``
functional  D and other data pins of a flop, ``ENA`` and ``SE`` of a clock gate
port        an output port
==========  =============================================================

Where the cone reaches pins of one class, that class is taken. Where it
reaches several, the buffer takes the class of the endpoint of its worst
hold path, timed at FF with the functional constraints of the flow (test
pins free, propagated clocks), the routed database's OpenRCX extraction,
or the flow's layer RC on a database that is not routed. The script stops
with an error if it finds no hold buffer, a buffer that is not a buffer
cell, a cone without endpoints or a buffer that it cannot class.

The command below made the routed figures. The post-CTS figures came from
the same command on ``4_cts.keep.odb`` with ``JSI_CHECK_LAYER_RC`` set to the
flow's ``layer_rc.tcl`` in place of the SPEF. The constraints are
``flow/constraints/func.sdc`` of the flow commit of ``pass1`` (34effa7). A run took 5 to 7 minutes on 2 threads.

::

  FLOW_HOME=/opt/orfs/flow JSI_CHECK_INPUT=6_final.odb JSI_CHECK_SDC=flow/constraints/func.sdc \
    JSI_CHECK_SPEF=6_final.spef openroad -no_init -no_splash -exit -threads 2 \
    checks/hold_classes.tcl

2 Results
=========

The counts of run ``pass1`` are listed below, after the clock tree
(``4_cts.keep.odb``) and routed (``6_final.keep.odb``). The timed columns
give the buffers whose cone reached several classes. An endpoint pin is
counted once however many buffers lie in front of it.

==========  ========  =====  ========  =====  ==============
Class       Post-CTS  Timed  Routed    Timed  Endpoint pins,
                                              routed
==========  ========  =====  ========  =====  ==============
scan        8,737     1,466  8,974     1,514  6,323
macro       513       71     468       26     418
functional  3,811     295    3,852     315    2,438
port        0         0      0         0      0
Total       13,061    1,832  13,294    1,855  9,179
==========  ========  =====  ========  =====  ==============

The repair after global routing added 233 hold buffers. 8,974 of the
13,294 (68%) protect scan-in pins.

The same script on run ``pass2``, after the tree (``4_cts.odb``, flow layer
RC) and routed (``6_final.odb`` with its SPEF), gives the counts below.

==========  ========  =====  ========  =====  ==============
Class       Post-CTS  Timed  Routed    Timed  Endpoint pins,
                                              routed
==========  ========  =====  ========  =====  ==============
scan        1,490     302    1,767     396    1,033
macro       303       235    1,021     654    417
functional  6,439     105    8,326     223    16,376
port        0         0      0         0      0
Total       8,232     642    11,114    1,273  17,826
==========  ========  =====  ========  =====  ==============

Ordering the chains along the clock tree's leaves cut the scan class by 80%
(8,974 to 1,767). The functional class more than doubled (3,852 to 8,326).
``pass2``'s tree is about 100 ps deeper at SS after the leaf balancing, and
the 5% early and late derates act on the part of the tree that two
registers do not share, so short paths between leaves need more delay. The
macro class grew because the macro clock pins ended 402.5 to 588.3 ps
against a register mean of 512.8 ps at SS (``doc/integration.rst``), so
some macros are clocked late against the registers that feed them. The
trials on ``pass2``'s placement cut the hold buffers after the tree to
4,102 and 3,102 (``runs/clock_tree.rst``); they were not classed.

The routed table, as the script printed it:

::

  ============  ============  =========  =============
  Class         Hold buffers  By timing  Endpoint pins
  ============  ============  =========  =============
  scan                 8,974      1,514          6,323
  macro                  468         26            418
  functional           3,852        315          2,438
  port                     0          0              0
  Total               13,294      1,855          9,179
  ============  ============  =========  =============

3 Causes
========

Scan. The chains
are ordered by place, so a chain joins flops of different clock arrival,
and the tree leaves the gated registers of the front up to 334 ps earlier
than the free registers of the back (the clock tree record). A shift path
from a late flop to an early one is short and gets hold buffers until it
covers the difference. In the functional mode these paths are held by
case analysis and cost only area. Ordering each chain along the clock
tree's leaves, as well as by place, removes most of them.

Macros. The macro inputs need about 50 ps of hold, the largest in the
block, against a clock that joins the macro pins about 20 ps ahead of the
registers. Some buffers per macro input remain, and the specification's
corrected size allows for them.

Functional. The functional class follows the same skew between gated and
free register groups. A path from a late register of the back to an early
one of the front, or between gated and free groups within a unit, needs
delay in place of clock balance. A tree that balances the gated subtrees
against the free registers reduces this class.

4 Bad input
===========

The script was run once on the placed database of ``pass1``
(``3_place.keep.odb``), which has no hold buffers. It stopped with exit
status 1 and this line:

::

  Error: hold_classes.tcl, 35 no hold buffer (hold<n>) in .../pass1_3_place.odb

5 Not checked
=============

The timing used for mixed cones is that of the FF Liberty files alone, and
the worst path through a buffer can move to another class at another
corner. Which of the buffers the repair after global routing added was not
traced, and only the counts are compared. No class was checked at the sign-off
extraction in the shift mode.

Estimate and sign-off on the open hop of pass3
===============================================

Cause
-----

The one hold miss of run ``pass3`` is the shift hop from
``u_validator.word_data[12]`` to the ``SI`` pin of
``u_compactor.skid_code[110]``. The last hold repair, at global routing,
left it above its 10 ps margin, and sign-off read -20.2 ps at SS. The same
path was timed at SS on the rebuilt block of ``pass3`` twice, once on the
global-route database with the flow's estimate and once on the routed
database with the sign-off run's SPEF, both with the flow's constraints.
The terms of the hold slack are listed below in ps.

===========================================  ============  ========  ======
Term                                         Global route  Sign-off  Change
===========================================  ============  ========  ======
Launch clock at ``word_data[12]/CLK``        498.8         444.8     -54.1
Capture clock at ``skid_code[110]/CLK``      599.5         555.2     -44.3
Clock skew, capture less launch              100.6         110.4     +9.7
Clock reconvergence pessimism removed        20.1          17.2      -2.9
``QN`` load (fF)                             11.90         6.16
``QN`` delay                                 104.7         82.1      -22.6
Wire to ``SI``                               7.1           3.7       -3.4
Hold time                                    3.2           4.8       +1.6
Slack                                        +20.1         -20.2     -40.3
===========================================  ============  ========  ======

Two thirds of the gap lie in the data net. The global route of the
``QN`` net of ``word_data[12]`` carries almost twice the capacitance that
extraction finds on its detailed route, so its delay at the estimate, which
pads hold, is 26 ps longer than at sign-off. The rest is the clock: the two
registers sit behind different gated subtrees, and the detailed routes of
their leaves widened the skew by 9.7 ps and left 2.9 ps less common path.

Over the 2,794 endpoints that both reports list among their 3,000 worst at
SS, the global-route hold slack exceeds the sign-off one by 1.1 ps in the
median, 4.0 ps at the 90th percentile, 13.3 ps at the 99th and 18.8 ps at
the 99.9th. This hop, at 40.3 ps, is the only one over 20 ps.

Fix
---

The global-route hold margin is now 20 ps (``flow/technology.rst``,
section 5), which covers the gap of every endpoint but this one. At the
estimate of ``pass3`` only 24 of those endpoints lay under 20 ps at SS, so
the change costs few buffers. A net whose global route overstates its
capacitance twofold is left to the routed ECO, which repairs on the
extracted parasitics. The fix has not yet run through a routed pass.

The margin was withdrawn before any routed pass used it. The first release
run of 1.1 (a clean clone of commit c1619f8, stopped) reached global
routing with the tree of ``pass4``, where 9,399 endpoints lay under 20 ps at
SS against 136 under 10 ps in ``pass4``, since post-CTS repair leaves many
endpoints between its own 15 ps margin and 20 ps. Hold repair had inserted
3,194 buffers (area +1.5%) after 3,830 iterations when the run was stopped.
``pass4``, with 10 ps, met hold at every corner at sign-off, so the margin
is 10 ps again, and the open hop of ``pass3`` is left to the routed ECO.

Hold buffers of pass4
=====================

Run ``pass4`` built the SLVT tree, 92 ps shallower than that of ``pass3``
(``runs/clock_tree.rst``). The same command as in section 1, on its routed
database and its own SPEF, classes the hold buffers as below.

==========  ============  ============  =============
Class       ``pass3``     ``pass4``     Endpoint pins
                                        of ``pass4``
==========  ============  ============  =============
scan        1,721         1,568         1,087
macro       2,428         1,056         1,107
functional  6,475         5,410         3,842
Total       10,624        8,034         6,036
==========  ============  ============  =============

The tree after the leaves and before the macros is shorter, so the part of
it that two registers do not share, and with it the OCV derate that hold
repair must cover, is smaller. The macro inputs gained most: their clock
pins now lie 9.4 ps ahead of the register mean at SS (``pass3``: 1.2 ps),
and the registers that feed them sit closer in the tree. The placed cell
count fell from 78,195 to 76,397, still over the corrected plan of about
66,000. The 20 ps global-route hold margin was not yet in ``pass4``.

8 Hold buffers of pass12 by cause
=================================

8.1 Method
----------

The 8,371 hold buffers of release 1.3 (run ``pass12``, commit dffbd25)
were classed by the cause of the worst hold path through each one, at FF
on the sign-off command's own extraction (``FF.spef``), with the FF
Liberty files and the flow's constraints with the test pins free, as
repair saw them (5% early and late derates, 10% on the macros, 8 ps of
hold uncertainty). ``checks/hold_causes.tcl`` takes that path through the
buffer's output and splits what it requires into three terms:

==============  =============================================================
Term            Definition
==============  =============================================================
Skew            Capture clock arrival less launch clock arrival, both taken
                without derates as the midpoint of early and late, as in
                the clock table
Pessimism       The timed skew (late capture less early launch, less the
                common path pessimism removed) less the skew above, which
                is what the two clock paths pay below their common point
Hold            Library hold time of the endpoint, with the macro derate,
                plus the 8 ps of uncertainty
Bypassed slack  The slack less the delay from the first hold buffer's input
                to the pin after the last one, on that path
==============  =============================================================

Each buffer then takes the first cause below whose rule its path meets.

===========================  ================================================
Cause                        Rule
===========================  ================================================
Port budget                  The path starts at an input port, whose minimum
                             input delay of 0 ps counts from the register
                             at the mean clock arrival
Macro input hold             The endpoint is a macro pin and hold is at
                             least skew and pessimism
Scan chain order             The endpoint is a scan input, skew is positive
                             and at least the pessimism
Capture later than launch    Any other endpoint, skew positive and at least
                             the pessimism
Unshared tree depth          Every other path, in which the pessimism is
                             larger than the skew
===========================  ================================================

The common point of a path is the last cell that the two clock chains
share, found by walking both from their clock pins to the port in the
database. Its stage counts cells from the port, and 0 means that the
chains share only the port. A register is gated when a gate copy lies on
its chain, and the gate is named by the copy.

8.2 Counts
----------

The counts at FF are listed below, with the endpoint class of each path,
the buffers whose launch and capture lie behind different gates, or one
behind a gate and one on the free tree (crossing), the buffers whose
bypassed slack is negative (needed), and the medians of the terms in ps.

=========================  =======  =========  =====  =====  ==========  ==========  ========  ======  =====  =========  ====  ========
Cause                      Buffers  Endpoints  Scan   Macro  Functional  Port start  Crossing  Needed  Skew   Pessimism  Hold  Bypassed
=========================  =======  =========  =====  =====  ==========  ==========  ========  ======  =====  =========  ====  ========
Unshared tree depth        4,933    3,195      1,586  0      3,347       0           4,256     2,846   1.2    26.7       12.2  -2.9
Port budget                2,091    591        0      0      0           2,091       0         2,088   33.4   0.0        12.9  -27.9
Macro input hold           1,229    819        0      1,229  0           0           481       661     -11.2  24.0       58.0  -1.0
Capture later than launch  84       29         0      0      84          0           77        79      20.8   20.0       12.6  -18.6
Scan chain order           34       26         34     0      0           0           5         15      11.2   2.0        14.2  4.5
Total                      8,371    4,660      1,620  1,229  3,431       2,091       4,819     5,689
=========================  =======  =========  =====  =====  ==========  ==========  ========  ======  =====  =========  ====  ========

No buffer lacked a timed hold path. For port paths the timer gives no
launch register, so their skew column is the timed capture arrival less
the port's timed arrival, pessimism included. The endpoint classes differ
from those of section 1, which classes a buffer by its fan-out cone.

- Unshared tree depth holds 59% of the buffers. Their launch and capture
  clocks are nearly equal (median 1.2 ps), but the two chains share only
  one or two cells from the port in 2,790 of the 4,933 paths, so each
  pays the derates on nearly its whole tree. Of the 2,846 buffers that
  their path needs at FF, 2,810 would not be needed without the
  pessimism. The largest share ends in the escape unit (2,083).
- The port budget class is one group with one cause: 2,057 of its 2,091
  buffers sit on the stream inputs (``s_axis_tdata``, ``s_axis_tkeep``,
  ``s_axis_tlast``) into ``u_input_stage`` and 37 on ``scan_in``, 3.5 for
  each endpoint on average. The minimum input delay of 0 ps counts from the
  register at the mean arrival, and the input stage's capture clock lies a
  median 33.4 ps after the port's timed arrival, so each short port path
  is padded by that much plus the hold.
- Macro input hold needs 58 ps (the 50 ps hold with its 10% derate, plus
  the uncertainty). The macros are clocked about 11 ps ahead of the
  registers that feed them, which helps, but the pessimism (24 ps) and
  the hold exceed it. 515 of the 661 needed would not be needed without
  the pessimism.
- Capture later than launch is small: 77 of its 84 buffers end in the
  compactor, between registers behind different gates, with a median
  skew of 20.8 ps.
- Scan chain order is nearly gone: 34 buffers, 15 of them needed, since
  the chains run from later to earlier leaves.

Of the 8,371 buffers, 2,682 have a bypassed slack of zero or more at FF.
Why was not traced. They may have been added against the repair margins
or at SS, or the bypass estimate, which keeps the driver's load as it is,
may miss them.

8.3 Worst functional paths
--------------------------

The worst ten functional hold paths of the block at FF, hold buffers or
not, are listed below. None has a hold buffer, so the bypassed slack
equals the slack. Arrivals are without derates, in ps.

===  =====  =================================  ===================================  ======  =======  ====  =========  =====================  =====
No.  Slack  Launch register                    Capture register                     Launch  Capture  Skew  Pessimism  Common point           Stage
===  =====  =================================  ===================================  ======  =======  ====  =========  =====================  =====
1    5.4    ``u_compactor.skid_code[184]``     ``u_compactor.c1_code[184]``         256.3   261.2    4.9   26.4       ``clkbuf_1_0_0_clk``   2
2    5.5    ``u_compactor.skid_offset[18]``    ``u_compactor.c1_offset[18]``        254.3   261.1    6.7   25.8       ``clkbuf_1_0_0_clk``   2
3    5.5    ``u_compactor.skid_offset[17]``    ``u_compactor.c1_offset[17]``        254.3   261.1    6.8   25.8       ``clkbuf_1_0_0_clk``   2
4    5.8    ``u_compactor.skid_code[185]``     ``u_compactor.c1_code[185]``         256.3   261.2    5.0   26.4       ``clkbuf_1_0_0_clk``   2
5    5.9    ``u_compactor.skid_offset[13]``    ``u_compactor.c1_offset[13]``        253.5   260.2    6.7   25.7       ``clkbuf_1_0_0_clk``   2
6    6.0    ``u_input_buffer.tail_data[150]``  ``u_input_buffer.buffer_data[150]``  250.3   260.9    10.6  19.8       ``clkbuf_leaf_0_clk``  4
7    6.4    ``u_compactor.skid_offset[19]``    ``u_compactor.c1_offset[19]``        254.3   260.9    6.7   25.7       ``clkbuf_1_0_0_clk``   2
8    6.6    ``u_input_buffer.tail_data[135]``  ``u_input_buffer.buffer_data[135]``  254.2   263.7    9.5   20.8       ``clkbuf_leaf_0_clk``  4
9    6.6    ``u_compactor.skid_offset[7]``     ``u_compactor.c1_offset[7]``         253.8   258.7    4.9   25.5       ``clkbuf_1_0_0_clk``   2
10   6.7    ``u_compactor.skid_code[130]``     ``u_compactor.c1_code[130]``         256.2   260.6    4.5   26.3       ``clkbuf_1_0_0_clk``   2
===  =====  =================================  ===================================  ======  =======  ====  =========  =====================  =====

The launch registers of paths 1 to 5, 7, 9 and 10 are behind the
compactor's skid gate and their capture registers behind its stage 1
gate, and those of paths 6 and 8 behind the input buffer's tail and head
gates. Each pair shares only two to four cells from the port, so the
pessimism (20 to 26 ps) is two to six times the skew.

The worst ten functional paths that run through hold buffers, one per
endpoint, are listed below with their slack as if their buffers were
bypassed.

===  =====  ========  =======  ==================================  ==================================  ======  =======  ====  =========  =====================  =====
No.  Slack  Bypassed  Buffers  Launch register                     Capture register                    Launch  Capture  Skew  Pessimism  Common point           Stage
===  =====  ========  =======  ==================================  ==================================  ======  =======  ====  =========  =====================  =====
1    9.9    -3.7      1        ``u_compactor.c1_rank[94]``         ``u_compactor.c2_rank[94]``         256.1   262.9    6.8   18.3       ``clkbuf_leaf_2_clk``  7
2    10.0   -3.7      1        ``u_compactor.c1_rank[90]``         ``u_compactor.c2_rank[90]``         256.0   262.8    6.8   18.2       ``clkbuf_leaf_2_clk``  7
3    10.6   -3.6      1        ``u_compactor.c1_rank[160]``        ``u_compactor.c2_rank[160]``        255.7   263.3    7.6   18.2       ``clkbuf_leaf_2_clk``  7
4    10.6   -6.1      1        ``u_validator.word_error_code[3]``  ``u_compactor.skid_error_code[3]``  242.8   254.3    11.6  23.6       ``clkbuf_1_0_0_clk``   2
5    10.7   -3.4      1        ``u_compactor.c1_rank[92]``         ``u_compactor.c2_rank[92]``         256.1   262.9    6.8   18.3       ``clkbuf_leaf_2_clk``  7
6    10.8   -3.1      1        ``u_compactor.c1_rank[91]``         ``u_compactor.c2_rank[91]``         256.1   262.7    6.7   18.2       ``clkbuf_leaf_2_clk``  7
7    10.8   -6.9      1        ``u_classifier.class_data[54]``     ``u_escape.run_data[54]``           253.7   261.5    7.8   28.0       ``clkbuf_0_clk``       1
8    11.2   -3.2      1        ``u_compactor.c1_rank[157]``        ``u_compactor.c2_rank[157]``        255.5   263.3    7.8   18.2       ``clkbuf_leaf_2_clk``  7
9    11.2   -2.8      1        ``u_compactor.c1_rank[93]``         ``u_compactor.c2_rank[93]``         256.1   262.7    6.6   18.2       ``clkbuf_leaf_2_clk``  7
10   11.3   -2.8      1        ``u_compactor.c1_code[166]``        ``u_compactor.c2_code[166]``        255.3   262.6    7.2   18.1       ``clkbuf_leaf_2_clk``  7
===  =====  ========  =======  ==================================  ==================================  ======  =======  ====  =========  =====================  =====

All twenty paths have the unshared tree depth as their cause. Over all
the paths through hold buffers the worst slack is 2.8 ps, on a scan
input, which equals the sign-off hold figure of ``pass12`` at FF.

8.4 Commands
------------

The figures come from one session on the release 1.3 build, with ``B``
for ``build/flow/results/asap7/jsi/base``. It took 21 min 44 s on 2
threads.

::

  FLOW_HOME=/opt/orfs/flow JSI_CHECK_INPUT=$B/6_final.odb JSI_CHECK_SDC=flow/constraints/func.sdc \
    JSI_CHECK_SPEF=build/signoff/jsi/parasitics/FF.spef JSI_CAUSES_OUT=causes_FF.txt \
    JSI_CAUSES_ROWS=causes_FF.tsv \
    openroad -no_init -no_splash -exit -threads 2 checks/hold_causes.tcl

The script stops on a missing input, no hold buffer, a path that ends on
a hold buffer pin, a clock pin without an arrival, a register that
launches a path without a clock pin, fewer than ten functional paths, or
counts that do not add up. Run once on the placed database
(``3_place.odb``), which has no hold buffer, it stopped with exit status 1
and this line:

::

  hold_causes: no hold buffer (hold<n>) in .../base/3_place.odb

8.5 Not measured
----------------

Only FF was classed, and only the worst path through each buffer, so a
buffer that serves several endpoints is counted once under the cause of
its worst one. The shift mode's own constraints were not used. The test
pins are free as in repair, so the scan paths are timed in the functional
constraints. The bypassed slack ignores the change of load on the driver
and of slew after it, and no buffer was removed to check it. For port
paths the skew and the pessimism were not separated.

9 Hold margins from the estimate gap
====================================

Hold is repaired on an estimate and judged on the sign-off parasitics, so
a stage's hold margin has to cover the amount by which its estimate reads
hold better than sign-off. On the databases of ``pass12`` the hold slack
of every endpoint under 60 ps was timed at FF with the flow's
constraints (test pins free, propagated clocks) three times: on the
post-CTS database with the placement estimate, on the global-route
database with the global-route estimate, and on the routed database with
the sign-off command's FF extraction. The table gives the estimate less
sign-off over the endpoints that both list under 40 ps.

=====================  ===============  =================
Figure                 Post-CTS (ps)    Global route (ps)
=====================  ===============  =================
Endpoints              18,679           18,508
Median                 0.2              0.6
90th percentile        2.4              3.0
99th percentile        10.9             7.0
99.9th percentile      19.2             10.9
Largest                30.4             18.5
=====================  ===============  =================

Both estimates follow sign-off closely in the bulk. The global-route
estimate is tighter in the tail, because the clock arrivals that it
times already follow the routed tree (``runs/clock_tree.rst``, section
13). Repair at 15 ps after the tree and 10 ps at global route left
9,828 endpoints between 15 and 20 ps at the post-CTS estimate (532
under 15 ps), so the margin, not the estimate's error, set most of the
buffer count. From
release 1.4 hold is repaired once, at global route, with a margin of 7 ps,
the 99th percentile above (``flow/technology.rst``, section 5). The
routed ECO repairs the remaining tail on the sign-off parasitics with its
own 3 ps margin.

The commands were these, with ``B`` for the result folder of ``pass12``
and ``S`` for its sign-off folder, each run on 2 threads in 3 to 4
minutes:

::

  FLOW_HOME=/opt/orfs/flow JSI_CHECK_INPUT=$B/4_cts.odb JSI_CHECK_SDC=flow/constraints/func.sdc \
    JSI_CHECK_PARASITICS=placement JSI_CHECK_LAYER_RC=build/flow/tech/layer_rc.tcl JSI_GAP_OUT=cts.tsv \
    openroad -no_init -no_splash -exit -threads 2 checks/hold_gap.tcl
  (the same on $B/5_1_grt.odb with JSI_CHECK_PARASITICS=global_routing, grt.tsv,
   and on $B/6_final.odb with JSI_CHECK_PARASITICS=$S/parasitics/FF.spef, final.tsv)
  python3 checks/hold_gap.py cts.tsv final.tsv
  python3 checks/hold_gap.py grt.tsv final.tsv

Both scripts stop on a missing input, and ``hold_gap.py`` on an unparsed
line or an empty comparison. Run with a SPEF that does not exist, the
Tcl script stopped with exit status 1 and the line
``hold_gap: cannot read .../base/missing.spef``; given a file with three
fields on a line, the Python script stopped with exit status 1 and
``hold_gap: unparsed line 1 in /tmp/bad_gap.tsv``.

Only FF was compared, and only endpoints under 40 ps in both files. The
post-CTS and routed databases of ``pass12`` differ by the 269 hold buffers
of the global-route repair and the ECO, whose endpoints are in the
comparison with their new slack.

10 Hold cells of trial t16 by class
===================================

Trial ``t16`` (``runs/clock_tree.rst``, section 13) repaired hold once, at
global route, with the delay cell ``HB4xp67_ASAP7_75t_R``. The command of
section 1, run on its ``5_1_grt.odb`` with the flow's layer RC (2 threads,
about 6 minutes), classes its delay cells against the hold buffers of
release 1.3 (``pass12``, routed) as below.

==========  ==================  =================  =====================
Class       ``pass12``, routed  ``t16``, global    ``t16`` endpoint pins
                                route
==========  ==================  =================  =====================
scan        1,657               185                185
macro       1,229               186                322
functional  5,485               686                695
port        0                   0                  0
Total       8,371               1,057              1,202
==========  ==================  =================  =====================

The counts of ``t16`` are before detailed routing and the routed ECO,
which adds ``BUFx2_ASAP7_75t_R`` cells where sign-off still misses. The
classes were not split by cause (section 8) on the trial.

11 Hold cells of release 1.4 by class
=====================================

On the routed block of release 1.4 (run ``pass13``,
``runs/release.rst``, section 9), the command of section 1 on
``6_final.odb`` with the flow's extraction (2 threads) gives the classes
below: the 1,057 delay cells of the global-route repair, which equal
those of ``t16``, and the 255 ``BUFx2`` buffers of the routed ECO.

==========  ==================  ==================  =====================
Class       ``pass12``, routed  ``pass13``, routed  ``pass13`` endpoint
                                                    pins
==========  ==================  ==================  =====================
scan        1,657               237                 237
macro       1,229               319                 529
functional  5,485               756                 765
port        0                   0                   0
Total       8,371               1,312               1,531
==========  ==================  ==================  =====================

Release 1.4 places 1,312 hold cells, under the target of 4,000 and 15.7%
of release 1.3's 8,371. 74 cells reach endpoints of more than one class
and were classed by the endpoint of their worst hold path, 70 of them
macro. The classes were not split by cause (section 8) on this block.
