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
