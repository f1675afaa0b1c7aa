.. ------------------------------------------------------------------
.. eco.rst  Routed ECO on sign-off parasitics and its trials
.. ------------------------------------------------------------------

==================
Routed ECO
==================

1 Stage
=======

The ECO stage (``make eco``, ``flow/scripts/eco.tcl``) repairs the routed
block on the parasitics of the last sign-off run and routes the change
in place. It reads the routed database before the ECO
(``5_route.pre_eco.odb``, which the target copies from ``5_route.odb``), the
flow's constraints with the tree built, and the sign-off SPEF at the slow
(``SS.spef``) and fast (``FF.spef``) corners. Its steps are listed below.

====  ====================  ========================================================
Step  Command               Action
====  ====================  ========================================================
1     ``grt::have_routes``  reads the global routes from the database's guides, and
                            stops (``FLW-0996``) when a routed net has none
2     wire detach           every signal wire is detached from its net
3     ``read_spef``         sign-off parasitics, one file a corner
4     ``repair_design``     slew, capacitance and fanout
5     ``repair_timing``     setup (margin ``JSI_SETUP_MARGIN_ECO``, 5 ps), then hold
                            (margin ``JSI_HOLD_MARGIN_ECO``, 3 ps)
6     change classes        added, removed and resized cells, VT swaps and pins
                            that changed net are counted (``FLW-0972``)
7     legalization          every cell but the new and resized ones is locked
                            (``FLW-0970``), and none of them may move (``FLW-0971``)
8     global routing        ``global_route -end_incremental``
9     wire return           nets of new, resized, moved or removed cells, of pins
                            that changed net and of ``ECO_REROUTE_NETS`` stay
                            unrouted, every other net gets its wire back
                            (``FLW-0974``)
10    split ends            a kept wire split on its own pin at a window edge gets
                            its end extended (``FLW-0979``, section 6.2)
11    detailed routing      ``detailed_route -droute_end_iter 16``, retried on
                            ``DRT-1231`` (section 6.4); stops on any violation
                            (``FLW-0997``) or unrouted net (``FLW-0998``)
12    fill and write        fill cells, supply connection, ``5_route.odb``
====  ====================  ========================================================

The ORFS steps ``do-finish do-gds`` then make ``6_final.odb`` and
``6_final.gds`` from the new ``5_route.odb``.

During repair every net that repair does not touch keeps its sign-off
parasitics. A net that repair changes is invalidated, rerouted globally and
estimated from its new global route, because the script selects
``global_routing`` as the source of estimates before ``repair_design``. At
iteration 0 of setup repair the resizer read -106.361 ps on ``pass2``, the
sign-off figure.

2 Cause of RSZ-0074
===================

The stage had stopped on run ``pass2`` with

::

  [WARNING RSZ-0075] makeBufferedNet failed for driver ... (11 times)
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_059395_/Y'
    and net '_022337_' at grid (127395, 51015): found route to 1 pins, expected 2

On a routed block the resizer builds each rebuffering tree from the global
router's routes in memory, not from the wires. A fresh session has none
until the router reads them from the guides saved in the database, which it
does on the first query for routes, and only while its route table is
empty. The old script started incremental routing and ran
``repair_design`` before anything had asked for routes. The first net that
repair rerouted then filled the table, the guides were never read, and
every other net had an empty route. An empty route gives no tree for most
drivers (``RSZ-0075``, buffering skipped). It stops repair on a driver that
shares its global-route cell with one of its loads, which is exactly the
case of ``_022337_`` (its driver and ``place10461/A`` at (127395, 51015),
``place10444/A`` one cell east).

The guides themselves were sound. Every one of the 78,366 routed nets of
``pass2``'s ``5_route.odb`` has guides, and the route read back for
``_022337_`` joins all three pins. With the guides read first, setup repair
ran over the same net without error in two sessions cut after repair and
in the trial below. The old script, cut
after repair, stopped with the same ``RSZ-0074`` at 4 threads in this
trial too, so the cause does not depend on the thread count.

The fix reads the routes at the start (``grt::have_routes``, which also
checks that they exist) and runs repair outside the incremental routing of
legalization, as the ORFS global routing stage does. Two nets were reported
once during setup repair with a pin outside their route read back from the
guides, which the router then corrected itself:

::

  [WARNING GRT-0304] Fail to restore routing segments from guides for net _013765_.
    The following pins are not covered: place10340/A .

The retry on ``DRT-1231`` could not have worked before, because the error
that ``detailed_route`` raises holds only the message code, not the pin. The
router's log of each attempt is now kept in a string (``utl::teeStringBegin``)
and the pin is read from it.

3 Trial eco-pass2
=================

Trial ``eco-pass2`` ran ``make eco`` with 4 threads on ``pass2``'s routed
database and the parasitics of ``pass2``'s recorded sign-off run, in a work
folder of its own. The stage printed:

::

  [INFO FLW-0991] before ECO: setup WNS -106.4 ps, TNS -10201.2 ps, hold WNS -31.2 ps
  [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
  [INFO RSZ-0059] Removed 7 buffers.
  [INFO RSZ-0040] Inserted 83 buffers.
  [INFO RSZ-0051] Resized 648 instances: 298 up, 0 up match, 0 down, 350 VT
  [INFO RSZ-0043] Swapped pins on 88 instances.
  [INFO RSZ-0032] Inserted 10 hold buffers.
  [INFO FLW-0991] after repair, sign-off parasitics and global routes of changed nets:
    setup WNS -92.6 ps, TNS -2051.5 ps, hold WNS 3.0 ps
  [INFO FLW-0992] 115 cells added, 444 resized, 7 removed, 2186 nets routed again

The hold figure before the ECO (-31.2 ps) is the flow's, with both corners
in one session. Sign-off reads -20.7 ps. Setup repair ends on the enable of
the depth stack's second clock gate (``u_depth_stack.u_stage2_gate.u_icg/ENA``),
which the tree clocks early (``runs/clock_tree.rst``), so it cannot reach
zero by sizing or buffering.

The figures of the stage before and after repair are listed below. They
are the flow's own, with the sign-off SPEF on untouched nets and
global-route estimates on changed ones, at both corners in one session. No
sign-off run was made on the result.

==================  ==============  ==============
Figure              Before repair   After repair
==================  ==============  ==============
Setup WNS           -106.4 ps       -92.6 ps
Setup TNS           -10,201 ps      -2,052 ps
Hold WNS            -31.2 ps        +3.0 ps
Cells added         n/a             115
Cells resized       n/a             444
Cells removed       n/a             7
Nets routed again   n/a             2,186
==================  ==============  ==============

``repair_design`` inserted 8 buffers on the 4 nets with slew violations,
which the old script had left alone because it had no routes to buffer on.
Whether that clears sign-off's 11 slew pins (334.2 ps against 320 ps) was
not measured.

The run times at 4 threads were 33 s for both SPEF files, 18 s for
``repair_design``, 776 s for setup repair, 16 s for hold repair, and under
a minute for legalization and global routing. Legalization moved 559 cells,
at most 6.2 um. Detailed routing took 6 minutes of pin access, then 24.9
minutes for iteration 0 (5,404 violations) and 23.7 minutes for iteration 1
(703 violations), at a peak of 27.0 GB (27.6 GB for the whole process).

4 Open items
============

The trial did not reach the end. Five and a half minutes into iteration 2
the router logged

::

  [ERROR DRT-1231] Pin u_tape_packer.g_row\[0\].g_entry\[4\].entry_value\[13\]$_DFF_P_/SI
    does not have access point

and the process was stopped a moment later by the machine's memory watchdog,
which ends ECO trials when less than 8 GB is free, because the detailed
routing of run ``pass3`` had started beside it. The retry had not run, and
whether the router itself ends on this error at 4 threads is
not known. So the following were not run or not checked:

- the retry on ``DRT-1231`` and the checks after routing (``FLW-0997``,
  ``FLW-0998``), which have not been seen on a routed result;
- fill, the written ``5_route.odb``, ``do-finish`` and ``do-gds``;
- the sign-off timing and routing groups on the result, so no sign-off
  figure of the ECO exists.

``FLW-0996`` was seen to fail on a copy of the database in which the guides
of ``_022337_`` were removed (``odb::dbNet clearGuides``). The stage stopped
at once with ``no global routes in the guides of 5_route.pre_eco.odb``.
``design_is_routed``, on which ``FLW-0998`` rests, read 1 on the routed
database and 0 with the wires of one net removed.

5 Trial eco-pass3
=================

Trial ``eco-pass3`` ran ``make eco`` at 8 threads on the routed database of
run ``pass3`` with the parasitics of its sign-off run, in a work folder of
its own. ``ECO_REROUTE_NETS`` named ``clknet_leaf_63_u_escape.stage_clk``,
the net beside the one marker of the sign-off DRC deck (V1.S.2). The
stage printed:

::

  [INFO FLW-0991] before ECO: setup WNS -16.2 ps, TNS -252.8 ps, hold WNS -20.2 ps
  [INFO RSZ-0051] Resized 77 instances: 17 up, 0 up match, 0 down, 60 VT
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0991] after repair, sign-off parasitics and global routes of changed nets:
    setup WNS -8.2 ps, TNS -37.9 ps, hold WNS 3.0 ps
  [INFO FLW-0992] 22 cells added, 76 resized, 2 removed, 1442 nets routed again
  [ERROR DRT-1231] Pin u_validator.check_data\[450\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0995] no access point on u_validator.check_data\[450\]$_DFF_P_/SE, net net14753 routed again
  [ERROR FLW-0997] ECO routing left 2074 violations, see 5_route_eco_drc.rpt

The retry on ``DRT-1231`` worked: the first routing attempt stopped 7
minutes in, and the second ran to the end. The net routed again, however,
is a branch of the ``scan_en`` tree, and its removal raised the first
iteration's violations to 28,939. They fell to 2,074 by the sixth
iteration and then stayed there through the 64th, mostly shorts and
end-of-line keep-out on M2 to M4 between rerouted and untouched nets. The
routing took 54 minutes at a peak of 29.5 GB. ``FLW-0997`` stopped the stage,
as it must, so no ECO database, GDS or sign-off figure exists for
``pass3``, and the block of ``pass3`` stands as routed.

Open: the stage cannot yet route a change on this block clean. Two causes
are possible and neither was tested: the untouched wires may be held fixed
by the router, so that the new nets cannot push them aside, and the retry
may take a net too large to route again in place (it should destroy only
the wires at the failing pin's access point).

6 Routing the change in place
=============================

6.1 Cause
---------

Trial ``eco-pass3`` changed 98 cells and still routed most of the block
again. Three causes were found. None of them is in the repair itself.

First, the old script took the wires of every net on a cell whose record
had changed in any way. A hold buffer in front of a flop's ``D`` pin thus
cost the flop's clock leaf, ``scan_en`` branch and scan chain nets too,
and a VT swap lost all its nets although its pins did not move.

Second, the global router destroys the detailed wire of every net that it
updates incrementally (``GlobalRouter::updateDirtyNets`` calls
``destroyNetWire`` in ``src/grt/src/GlobalRouter.cpp`` of
The-OpenROAD-Project/OpenROAD), and repair makes a net dirty with every move
it tries, kept or undone. The count that the old script printed
(``FLW-0992``) was therefore not the number of nets left without wires. On
the small case of section 6.5, ``repair_timing -setup -sequence sizeup``
alone, which kept 4 resizes, took the wires of 69 of 431 nets, and the old
script went into detailed routing with 227 of 465 nets unrouted while it
reported 95.

Third, ``DRT-1231`` on ``u_validator.check_data[450]$_DFF_P_/SE`` came from a
wire of ``net14753`` that the router had split on that pin at the edge of a
routing window. The net's routing in ``pass3``'s DEF reads:

::

  NEW M2 ( 83781 152775 0 ) ( 83790 * )
  NEW M2 ( 83790 152775 0 ) ( 83853 * )

The flop's ``SE`` bar on M2 runs from x = 82777 to 83795, and x = 83790 is
the edge of a window of the first iteration (7 GCells of 570 nm from the
origin). The second segment begins on the pin with a truncated end, so the
window east of the edge takes the pin as connected there, although none of
the pin's access points lies east of the edge, as the error shows. The same stop came back in the first
trial of section 7, with 147 nets routed again, no new or resized cell
within 1 um of the flop, and the wire of ``net14753`` unchanged. A scan of all
79,226 routed nets of ``pass3`` found this one case only.

6.2 Fix
-------

The script now detaches every signal wire from its net before the SPEF is
read (``dbWire::detach``) and attaches it again after legalization and
global routing, to every net that keeps its pins. A net stays unrouted when
it is on a new cell, a removed cell, a cell resized to another footprint or
a cell that moved, when one of its pins changed net (then the pin's old and
new net), or when it is named in ``ECO_REROUTE_NETS``. Two masters have the
same footprint when size, pin shapes and blockages on routing and cut layers
agree. The implant layers are left out, since they alone tell the VT
flavours apart. All 424 pairs of one cell in R and L or SL in the kit's LEF
have the same footprint by this test, and every pair of drive strengths
tested (``BUFx2``/``BUFx3``, ``AND2x2``/``AND2x4``, ``DFFHQNx1``/``DFFHQNx2``)
has not.

Repair gave the same result with the wires detached. On the small case both
versions inserted 4 buffers and 20 hold buffers, resized 9 cells and ended
at -843.1 ps setup WNS and +11.3 ps hold WNS. On ``pass3`` it read the same
-16.2 ps before the ECO as the old script and sign-off.

Only new cells and cells resized to another footprint are left ``PLACED``
in legalization. The script stops when any other cell is neither locked
nor fixed before ``detailed_placement`` (``FLW-0970``) or when one of them
has moved after it (``FLW-0971``), and prints how many of the movable cells
moved (``FLW-0973``). Each cell then gets its own placement status back.

Before routing, every kept wire is searched for a truncated end that lies
on a window edge of the first iteration, on a pin of its own net, where a
second segment of the net continues in line. Such an end gets the default
extension of half a wire width, which adds no metal since the next segment
covers it (``FLW-0979``). The wire is encoded again from its decoded path.
Tcl gets no patch rectangles from the decoder, so these are read in order
from the net's routing in a DEF of the block, written for the purpose and
deleted. Wires with non-default rules (141 nets of ``pass3``) are left alone.
Encoded again without a change, the other 79,085 routed nets of ``pass3``
gave a DEF equal to the original, and with the change the DEF differed in
the one line of ``net14753`` only:

::

  <       NEW M2 ( 83790 152775 0 ) ( 83853 * )
  >       NEW M2 ( 83790 152775 ) ( 83853 * )

6.3 The detailed router on a routed database
--------------------------------------------

The router's source was read in The-OpenROAD-Project/OpenROAD, and the
points that bear on the ECO are these. A net has initial routing when its
``dbNet`` carries a ``ROUTED`` or ``FIXED`` wire, and it is fixed only when
its wire is encoded ``FIXED`` (``io::Parser::updateNetRouting``,
``src/drt/src/io/io.cpp``). In ``FlexDR::main`` (``src/drt/src/dr/FlexDR.cpp``)
the run counts as incremental when any net has initial routing, and every
iteration whose strategy entry rips up all nets (``RipUpMode::ALL``) is
turned into ``RipUpMode::INCR`` up to iteration 2, or in every iteration
when some net is fixed. The iterations of the strategy table are listed
below.

==============================  ============  ======================================
Iterations                      Mode          Nets routed in a worker
==============================  ============  ======================================
0 to 2                          INCR          nets without initial routing only
3 to 16, and most later ones    DRC, NEARDRC  nets at a marker, old nets included
17, 25, 33, 41, 49, 57          ALL           every net in the worker
==============================  ============  ======================================

In ``INCR`` the worker builds a net with initial routing from its existing
shapes, takes a pin wherever a truncated wire end or a via lies on a pin of
the net, and never rips the net up (``initNets_searchRepair`` and
``initNets_searchRepair_pin2epMap`` in ``src/drt/src/dr/FlexDR_init.cpp``,
``route_queue_init_queue`` and ``canRipup`` in
``src/drt/src/dr/FlexDR_maze.cpp``). ``DRT-1231`` is raised in
``initNet_term_helper`` of the same file when none of such a pin's access
points lies inside the worker's window. From iteration 1 a worker without
markers is skipped before it builds its nets (``FlexDRWorker::main``), so only
the first iteration of an incremental run builds every routed net in every
window, which is why the case of section 6.1 shows in an ECO and not in the
flow's own routing. A net without initial routing is routed from its guides,
and a net without guides is never ripped up. From iteration 3 the markers
decide, and an untouched net beside a marker may be rerouted, so the kept
wires are not held fixed.

Iteration 17 rips up every net in each worker, so a run that reaches it
routes the whole block again, which is what trial ``eco-pass3`` did for 64
iterations. The stage therefore passes ``-droute_end_iter 16``. On the small
case ``-droute_end_iter 1`` ran iterations 0 and 1 and then stopped the stage
with ``FLW-0997``, so the value is the last iteration run. Marking the
untouched nets ``FIXED`` would keep iteration 17 in ``INCR`` too, but would
also forbid the router to move any of them at a marker, and was not tried.

The installed router (OpenROAD 26Q2) has no ``-start_iteration`` option, and
``-no_pin_access`` skips the pin access that the stage's new cells need.
Access points are found once for each class of cells of equal master,
orientation and track offset (``src/drt/src/pa/FlexPA_unique.cpp``), and a
moved cell gets new ones through the router's database callback
(``src/drt/src/DesignCallBack.cpp``). On the small case, pin access on the
routed database gave the same statistics as on the same database with every
wire detached (98 classes, 1,993 valid via access points, no pin without
one).

6.4 Retry on DRT-1231
---------------------

Should the router still stop on ``DRT-1231``, the retry no longer destroys
the wires of the pin's net. The script reads the pin and its cell from the
router's message and looks for the nearest new or resized cell within 1 um
of that cell. It moves that cell to the nearest free site within 20 um that
lies outside the 1 um halo, legalizes it with every other cell locked, and
routes again (``FLW-0975``). Only when no such cell exists and the pin's net
has at most 4 pins does that net lose its wires (``FLW-0977``). Otherwise the
stage stops (``FLW-0976``), as it does when no free site is found
(``FLW-0978``), for an unknown pin (``FLW-0994``) and after the fourth attempt
(``FLW-0993``). In the trials of section 7 the retry was needed only in the
first trial, where it stopped the stage, and the move of a cell was never
taken on ``pass3``.

6.5 Tests on a small case
-------------------------

The script was run on a small routed block of the installed ORFS (its
``asap7/gcd`` example, 376 cells and 431 routed nets, routed to
``5_route.odb`` in a work folder of its own), with the clock tightened to
260 ps and a hold uncertainty of 12 ps so that repair had work to do, and
an OpenRCX extraction as both SPEF files. The figures of the old and new
script on this case are listed below.

==========================================  ==========  ==========
Figure                                      Old script  New script
==========================================  ==========  ==========
Cells added, resized (another footprint)    24, 7       24, 7
Nets reported routed again                  95          65
Nets without wires at detailed routing      227         75
Violations, iterations 0 to 3               57, 11, 8,  56, 9, 6,
                                            0           0
==========================================  ==========  ==========

The 75 nets without wires of the new script are the 65 it routes again and
10 that had no wire before the ECO. The small case has no split end of the
kind of section 6.1. Each new check was seen to fail once on a bad input, as
listed below.

==========  ============================================================
Check       Bad input and result
==========  ============================================================
FLW-0970    the lock removed from a copy of the script: 369 cells unlocked
FLW-0971    one locked cell moved by a site after legalization
FLW-0972    12 cells swapped from R to L after repair: counted as 12 VT
            swaps, and 28 of the 39 nets on their signal pins kept their
            wires (the other 11 had a pin that changed net or a new cell)
FLW-0975    a ``DRT-1231`` raised by hand on ``input3/A`` beside the new
            ``hold180``: the buffer moved 1.40 um away, routing was clean at
            the second attempt
FLW-0976    a clock pin (9-pin net) with no new cell near
FLW-0977    a 2-pin net with no new cell near: its wire was destroyed
FLW-0978    a blockage over the whole core: no free site
FLW-0979    the routed block of ``pass3``: found ``net14753`` only, and the
            first trial of section 7 without it stopped on ``DRT-1231``
FLW-0994    an unknown pin
FLW-0997    ``-droute_end_iter 1``: 9 violations left
==========  ============================================================

7 Trial eco4-pass3
==================

Trial ``eco4-pass3`` ran ``make eco`` at 8 threads in a work folder of its
own, on the routed database of run ``pass3`` rebuilt from commit dfa7e35
(its ``5_route.odb``), with the SPEF of that rebuild's sign-off run and
without ``ECO_REROUTE_NETS``. The first attempt, before the step of section 6.2 for
split ends existed, repaired and legalized as below and stopped 7 minutes
into routing, in iteration 0:

::

  [ERROR DRT-1231] Pin u_validator.check_data\[450\]$_DFF_P_/SE does not have access point
  [ERROR FLW-0976] no access point on u_validator.check_data\[450\]$_DFF_P_/SE (net net14753,
    22 pins), and no new or resized cell within 1 um of u_validator.check_data\[450\]$_DFF_P_

The second attempt, with the script as it stands, printed:

::

  [INFO FLW-0991] before ECO: setup WNS -16.2 ps, TNS -252.8 ps, hold WNS -20.2 ps
  [INFO RSZ-0051] Resized 78 instances: 18 up, 0 up match, 0 down, 60 VT
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0991] after repair, sign-off parasitics and global routes of changed nets:
    setup WNS -8.2 ps, TNS -38.1 ps, hold WNS 3.0 ps
  [INFO FLW-0972] 27 cells added, 2 removed, 18 resized to another footprint,
    59 VT swaps on their own footprint, 107 pins moved to another net
  [INFO FLW-0973] legalization moved 31 of 45 new and resized cells, at most 3.89 um
  [INFO FLW-0974] 79104 nets keep their wires, 147 are routed again, by cause:
    47 added, 52 resized, 0 moved, 2 removed, 100 pins, 0 named
  [INFO FLW-0979] wire of net14753 split on a pin at a window edge, ends at {M2 83790 152775} extended
  [INFO FLW-0999] ECO routing clean after 1 attempt(s)

The resizer counted 60 VT swaps and the script 59; the cell that makes the
difference was not looked for. Pin access took 6 min 16 s, and the router's
iterations are listed below.

=========  ==========  ==========  ===============
Iteration  Mode        Violations  Time
=========  ==========  ==========  ===============
0          INCR        1,199       12 min 35 s
1          INCR        569         12 min 2 s
2          INCR        568         3 min 17 s
3          DRC         15          2 min 51 s
4          DRC         3           7 s
5          DRC         3           7 s
6          DRC         0           55 s
=========  ==========  ==========  ===============

Iteration 0 held 291 M1 and 272 M2 metal spacing markers, 120 M2 and 156 M3
shorts and 99 M2 end-of-line keep-out markers. The M1 spacing markers stayed
through the two ``INCR`` iterations, in which no old net may move, and went
in iteration 3. Detailed routing took 32 minutes in all, at a peak of 30.1 GB
by the router's own count, and the ECO step 42 minutes. The machine's
available memory did not fall below 15.5 GB. ``do-finish do-gds`` then wrote
``6_final.odb`` and ``6_final.gds`` in 4 minutes more. The trial is compared
with ``eco-pass3`` below.

================================  ===============  ===============
Figure                            eco-pass3        eco4-pass3
================================  ===============  ===============
Cells added, removed, resized     22, 2, 76        27, 2, 78
Nets routed again                 1,442 reported   147
Violations after iteration 0      28,939           1,199
Iterations                        64               7
Detailed routing                  54 min           32 min
Router's peak memory              29.5 GB          30.1 GB
Result                            ``FLW-0997``     0 violations,
                                                   GDS written
================================  ===============  ===============

``signoff run signoff/jsi.toml`` with the trial's results and 8 cores ended
in ``SIGNOFF FAIL`` (26 passed, failed drc, clocks and electrical, open
slack). Its slack figures are listed below against those of the rebuild's
own sign-off run before the ECO.

===========  ====================  ====================
Mode/corner  Before ECO (ps)       After ECO (ps)
             setup / hold          setup / hold
===========  ====================  ====================
func SS      -16.2 / -20.2         -20.9 / -20.8
func TT      +133.1 / -9.0         +133.2 / -9.4
func FF      +190.9 / -5.7         +191.2 / -6.1
shift SS     +5313.1 / -20.2       +5313.1 / -20.8
shift TT     +5519.0 / -9.0        +5519.0 / -9.4
shift FF     +5635.3 / -5.7        +5635.1 / -6.1
===========  ====================  ====================

Setup at func SS missed on 41 of 25,337 endpoints (TNS -0.35 ns), against
33 (TNS -0.26 ns) before, on the same enable of the gate copy
``u_depth_stack.u_stage2_gate.u_icg_leaf28``. The drc miss is the one V1.S.2
marker at (76.57, 150.49) um of the run before, since the trial did not name
``clknet_leaf_63_u_escape.stage_clk``, and the deck ran on 72 of the die's 357
windows. The clocks miss is the clock pin slew of 76.8 ps at TT of the run
before. electrical failed only because the project's pending list holds a
row for it that nothing failed under, and slack and clocks were judged
against rows of that list written for another run.

8 Estimate against sign-off
===========================

The stage's figures after repair on ``pass3`` (-8.2 ps setup, +3.0 ps hold)
did not hold at sign-off (-20.9 ps, -20.8 ps), and the hold miss was on a
hop that the ECO did not change. Trial ``ecoexp`` ran the stage's script up
to the end of repair, at 4 threads, on the rebuilt ``pass3`` block and the
SPEF of its sign-off run, and wrote the slow corner's wire capacitance of
every net before and after repair (``Net wire_capacitance``) and the hop's
path.

- 349 nets whose pins repair did not change had another wire capacitance
  after repair than before (more than 1% apart), with a median ratio of
  1.14. No clock net was among them.
- The hop's data net ``_004351_`` (``u_validator.word_data[12]/QN`` to the
  ``SI`` of ``u_compactor.skid_code[110]`` and one gate input) went from
  5.20 fF, as extracted, to 10.95 fF, its global-route estimate. Its hold
  slack went from -20.2 ps to +6.7 ps with no cell or pin of the hop
  changed.
- In hold repair the hop was the worst endpoint at iteration 0 (-20.224 ps),
  and at iteration 10 the worst slack was +2.241 ps after buffers on other
  paths only.

With global routes as the source of estimates, the stage's figures after
repair were therefore those of the global-route estimate on several hundred
unchanged nets, which on this block reads hold about 20 to 40 ps better than
extraction (``runs/hold.rst``). That is the cause of the difference. Two
mechanisms can estimate an unchanged net again: repair invalidates the nets
on every cell that it resizes or swaps, and the incremental global router
reroutes nets beside each cell that repair inserts. Which of them touched
each of the 349 nets was not traced net by net. None of the hop's three
cells (the two flops and ``_070784_``, a ``NAND2x1``) differs after repair,
though repair may have tried a move on one of them and undone it.

Two further points were found while fixing it, each in a trial of its own
on the same block:

- ``read_spef`` drops the parasitics of every net that its file does not
  hold. Reading back a SPEF without the changed nets left all 39 new nets
  and 152 changed ones at zero wire capacitance, so the first judged setup
  (+1.3 ps) was optimistic.
- Reading the sign-off parasitics back between setup and hold repair did
  not help while estimates came from global routes: hold repair again read
  the hop as met after buffering other paths (iteration 0 -20.224 ps,
  iteration 10 +2.241 ps), and the hop was left without a buffer.

The stage now works as follows (``flow/scripts/eco.tcl``):

1. Changed nets are estimated from placement (Steiner trees with each
   corner's fitted layer RC), not from global routes, so that inserting a
   cell reroutes nothing else.
2. After setup repair, and again after hold repair, every net whose pins
   did not change since the ECO began gets its sign-off parasitics back
   from a copy of each corner's SPEF without the changed nets
   (``flow/scripts/spef_subset.py``, ``FLW-1321``), and the changed nets are
   estimated again (``est::estimate_parasitic_net``, ``FLW-1322``).
3. The block is judged on those parasitics. While setup or hold is open,
   another round of repair follows, up to ``JSI_ECO_ROUNDS`` (3).
4. After routing the same restore comes before the last figures.

Trial ``ecoexp`` with this script, repair only:

================================  =============  =============  ===========
Figure                            Before repair  Old script     New script
================================  =============  =============  ===========
Setup WNS, func SS                -16.2 ps       -8.2 ps        +1.0 ps
Setup TNS                         -252.8 ps      -38.1 ps       0
Hold WNS                          -20.2 ps       +3.0 ps        +3.0 ps
Hold slack of the open hop        -20.2 ps       +6.7 ps (1)    +22.4 ps (2)
Unchanged nets estimated again    n/a            349            0 (3)
Rounds                            n/a            1              1
================================  =============  =============  ===========

(1) Unchanged hop, read on its global-route estimate. (2) With hold buffer
``hold26640`` inserted in the hop, read on the sign-off parasitics of the
unchanged nets. (3) 108 nets that existed before repair have another wire
capacitance after it, and all of them are nets whose pins changed; the 24
new nets have placement estimates, none of them zero.

In the new script the figures that repair printed and those judged after
the sign-off parasitics were read back were the same (+1.0 ps and
+3.0 ps). The old script's figures are those of section 7. Setup repair
inserted 10 buffers and resized 65 cells (52 VT swaps), hold repair
inserted 12 buffers, and 136 nets changed. These figures are from
repair alone: the trial did not route, and no sign-off run was made on it.
``spef_subset.py`` was seen to fail on a file without a ``*D_NET`` section
(exit 1, ``no *D_NET section``), which stops the stage with ``FLW-1320``.

9 Trial eco5-pass4
==================

Trial ``eco5-pass4`` ran ``make eco`` at 6 threads on the routed database of
``pass4`` and the SPEF of its sign-off run, with the stage of section 8 and
the constraints read again on the sign-off parasitics. A first start, with
the constraints read only before the SPEF, printed setup +6.2 ps and hold
-0.1 ps before repair, where sign-off had read -1.9 ps and +4.4 ps: the
constraints count each port budget from the register nearest the mean clock
arrival, found on the parasitics loaded when they are read, and the worst
paths of ``pass4`` start at the port ``m_axis_tready``. Read again after the
SPEF, the stage printed hold +4.4 ps, as sign-off, and setup -5.3 ps (TNS
-21.5 ps). The flow's constraints leave ``scan_en`` and ``test_mode`` free,
where sign-off holds them in each mode, which is taken to be why setup reads
3.4 ps worse than sign-off's func mode on the same port paths; this was not
traced further.

=====================================  ==========  =========  =========  =========
Figure                                 Before      Round 1    Round 2    Round 3
=====================================  ==========  =========  =========  =========
Setup WNS (ps), sign-off parasitics    -5.3        -5.0       -5.0       -5.0
Setup TNS (ps)                         -21.5       -12.3      -11.7      -11.7
Hold WNS (ps)                          +4.4        +4.4       +4.4       +4.4
Changed nets                           n/a         45         43         43
=====================================  ==========  =========  =========  =========

``repair_design`` found the one slow net of ``pass4`` (4 pins at 332 ps at
sign-off) and buffered it. Setup repair removed 1 buffer, inserted 2 and
upsized 4 cells, and hold repair inserted 1 buffer after setup repair had
taken hold to +2.5 ps. The worst paths, from ``m_axis_tready`` into
``u_tape_buffer.last_flag[7]`` and ``u_tape_output.keep[0]``, run through
SLVT cells only and end at registers clocked about 50 ps before the
register that the port budget counts from, so sizing gained 0.3 ps; rounds
2 and 3 each swapped one cell and gained nothing. In all 4 cells were added,
1 removed and 4 resized, 36 pins moved, and 40 nets lost their wires.

Routing then laid the V1 keep-out (189,176 cell cuts in 12,338 cells) on a
block that had been routed without it. Pin access took 9 min 9 s, and
iteration 0 ran 19 min 34 s at a peak of 35.0 GB and ended with 796
violations, among them 134 V1 cut spacing markers, where wires of
``pass4`` meet the keep-out, and 307 M1 and 247 M2 metal spacing markers,
as in iteration 0 of section 7. The machine's memory guard stopped the
trial in iteration 1, when the release run's own detailed routing began
beside it, so no routed result or sign-off figure exists for this trial.
The block of the release run is routed with the keep-out from the start.

10 Release run pass5
====================

In the release run (``runs/release.rst``) ``make signoff`` ran the stage at 8
threads on the routed block of ``pass5``, routed with the V1 keep-out, and
the parasitics of ``make eco-parasitics``. Repair went as on ``pass4``:

=====================================  ==========  =========  =========  =========
Figure                                 Before      Round 1    Round 2    Round 3
=====================================  ==========  =========  =========  =========
Setup WNS (ps), sign-off parasitics    -5.4        -5.0       -5.0       -5.0
Setup TNS (ps)                         -22.4       -12.6      -12.1      -12.1
Hold WNS (ps)                          +4.1        +4.1       +4.1       +4.1
Changed nets                           n/a         48         46         46
=====================================  ==========  =========  =========  =========

``repair_design`` buffered the one slow net, setup repair inserted 2 buffers
and upsized 5 cells, and hold repair inserted 1 buffer. In all 4 cells were
added, 1 removed and 5 resized, 34 pins moved, and 41 nets lost their wires
(three split ends extended, ``FLW-0979``). Routing:

=========  ==========  ==========  ===============
Iteration  Mode        Violations  Time
=========  ==========  ==========  ===============
0          INCR        677         11 min 37 s
1          INCR        560         11 min 41 s
2          INCR        stopped     under 2 min
=========  ==========  ==========  ===============

Iteration 0 peaked at 35.3 GB and iteration 1 at 36.1 GB. At about 70% of
iteration 2 the router stopped with ``DRT-1231`` on the ``ENA`` pin of the
gate copy ``u_tape_packer.g_row[1].g_entry[9].u_entry_gate.u_icg_leaf1``,
whose net has 5 pins and no new or resized cell within 1 um. The stage
stopped as it must (``FLW-0976``), wrote no database, and ``make signoff``
went on with the block as the flow had routed it. The release block
therefore holds no ECO change, and the slow net that the ECO had buffered
is in it unrepaired. Why that pin lost its access in an incremental
iteration, whether through a kept wire split at a window edge (section
6.1) on a net that the stage does not extend, or through the V1 keep-out
beside the gate's own cuts, was not found in this session.

11 Changes after pass5
======================

Two changes to the stage follow from section 10. Neither has run on a
routed block yet:

- A pin that the router finds without access, with no new or resized cell
  within 1 um, now costs the wires of its net if the net has at most
  ``JSI_ECO_REROUTE_PINS`` pins (12, ``flow/config.mk``; was 4), and the
  attempt is repeated, up to four attempts. The net of section 10 has 5
  pins. A larger net, such as a branch of the ``scan_en`` tree, still stops
  the stage (``FLW-0976``).
- Repair ends after a round whose setup WNS, TNS and hold WNS equal those
  of the round before (``FLW-1323``). In ``pass5`` rounds 2 and 3 gave the
  same figures, about 8 minutes of repair.

12 Open items
=============

The ECO routes its change in place, but it does not yet improve the block
at sign-off. The following were seen or not checked:

- The cause of the difference between the stage's figures and sign-off on
  ``pass3`` is found and fixed in repair (section 8), but the fixed stage
  has been run through repair only on ``pass3``; on ``pass4`` it was
  stopped in routing by the memory guard (section 9), and in the release run
  it stopped on ``DRT-1231`` in iteration 2 (section 10), so it has not yet
  changed a released block.
- Rounds 2 and 3 of repair gain nothing once sizing is exhausted; the loop
  now ends on such a round (section 11), not yet run.
- The move of a new or resized cell on ``DRT-1231`` (section 6.4) was only
  tested on the small case. On ``pass3`` the stop had another cause. The
  rerouting of nets of up to 12 pins (section 11) is not yet run.
- The routing of the ECO reads the guides of every net (759,109 in
  ``pass5``) and assigns tracks on the whole block; each iteration took
  about 11.6 min at 36 GB for 41 changed nets. Why an incremental run
  works on the whole die was not read in the router's documentation.
- Split ends on nets with non-default rules are not handled, and none was
  found on ``pass3``.
- The stage is part of ``make signoff`` from commit f924e98. It lays the V1 keep-out
  of ``runs/drc.rst`` before each routing attempt and removes it after, as
  the flow's detailed routing does.
- The project's own scripts of ``make signoff`` (WNS correlation among them)
  were not run on the result, and the sign-off run was not recorded.

13 Release run pass8
====================

In the release run of release 1.2 (``runs/release.rst``, commit 632da11)
the stage completed for the first time and changed the released block:

- before the ECO, on the sign-off command's extraction (its own view, test
  pins free): setup -3.1 ps, TNS -8.4 ps, hold +2.4 ps;
- port skew groups (new in this stage, ``flow/scripts/eco.tcl``): of 55,
  one (3 registers of leaf 209) lay 43.8 ps after the clk register mean of
  447.9 ps and went back onto its leaf;
- repair ended after round 1 with setup +8.4 ps, TNS 0 and hold +3.6 ps,
  so the round limit and the repeat test were not reached;
- changes: 1 cell added, 1 removed, 3 resized to another footprint, 0 VT
  swaps, 6 pins moved to another net; legalization moved 1 cell by 0.14 um;
- 77,694 nets kept their wires and 15 were routed again (2 added, 10
  resized, 1 removed, 5 pins); router violations by iteration 654, 567,
  567, 4, 0, clean after the first attempt, 41 min, 33.3 GB peak;
- sign-off on the result: setup +4.4 ps at func SS and hold +3.6 ps at FF,
  against the stage's own +8.4 and +3.6 ps.

The ``DRT-1231`` branch that reroutes nets of up to 12 pins did not run,
since the router found every pin.

14 Release attempt pass10
=========================

In run ``pass10`` (``runs/release.rst``, section 5, commit fdd7fd8) the
stage ran on a block with the gate copies placed by their registers:

- before the ECO, on the sign-off command's extraction (its own view, test
  pins free): setup +7.1 ps, TNS 0, hold -1.9 ps;
- port skew groups: of 55, the latest lay 27.8 ps after the clk register
  mean of 449.9 ps, so none went back onto its leaf;
- round 1: setup repair changed nothing (+7.1 ps); hold repair reached
  +3.1 ps with 5 cells added and 5 pins moved to another net; 78,119 nets
  kept their wires and 10 were routed again (10 added, 10 pins);
- routing, first attempt: violations 510 and 495 in iterations 0 and 1,
  then the router stopped in iteration 2 on ``DRT-1231`` at
  ``u_compactor.c2_error_code[3]$_DFF_P_/SI`` (net ``_009830_``, 3 pins),
  with no new cell within 1 um. The ``DRT-1231`` branch ran for the first
  time (``FLW-0977``): the net lost its wires and global routing ran again
  incrementally;
- routing, second attempt: iteration 0 read 26,081 violations after about
  20 minutes, against 510 in the first attempt, so far more than the one
  net was routed again; then 4,748, 3,685, 687, and 495 from iteration 4
  to the last, 16. The stage stopped with ``FLW-0997`` (495 violations
  left), so it wrote no database and ``make signoff`` went on with the
  block as routed before the ECO.
- The 495 markers are all Metal Spacing, 264 on M1 and 231 on M2, most
  between a clock net of the tree (``clknet_*``, which carry the tree's
  non-default rule) and a supply rail, many at x = 139 um and 180.9 um,
  where the tree stands. The first attempt also held 495 after its
  iteration 1, so the retry did not cause them. The flow's own detailed
  routing of the same nets ended with 0 violations, and the stage on
  ``pass8`` ended clean; why the ECO's router reads these clock wires as
  violations here was not examined.

The sign-off command's help on closing (``signoff help closing``, ASAP7
at 20,000 cells and more) reports that destroying the wires of the nets
that the router could not reach and routing again took 15 minutes for 40
buffers on a smaller block; here the second attempt's first iteration
alone took 20 minutes. What the branch's
incremental global route changes before the second attempt (guides of
other nets), and why the router reads the clock wires above as spacing
violations, are the first things to read on the databases of ``pass10``.

15 Causes read on pass10, and the change
========================================

The databases of ``pass10`` were read in OpenROAD after the run
(``5_route.pre_eco.odb``, the stage's input).

- **The pin without access.** The wire of ``_009830_`` holds two in-line
  M2 segments that meet at (120.840, 87.363) um with a truncated end
  (extension 0), and that point lies on the ``SI`` pin of
  ``u_compactor.c2_error_code[3]$_DFF_P_`` (x 120.719 to 120.848 um). x =
  120.840 um is GCell line 212 of the 570 nm grid. The router's strategy
  table (``strategy()`` in ``src/drt/src/dr/FlexDR.cpp``) gives its first
  three iterations windows of 7 GCells at offsets 0, -2 and -5, so their
  edges lie on lines 7k, 7k+5 and 7k+2, and 212 = 7 x 30 + 2 is an edge of
  iteration 2 only. This is the case of section 6.1 at the third INCR
  iteration, which the stage did not look for: it extended split ends on
  the lines 7k only. On the same database, split ends on a pin lie on 11
  nets, all on lines 7k+2 and none on 7k or 7k+5; the stage's extension
  re-encodes all 11 (12 s).
- **The second attempt's restart.** On ``DRT-1231`` the stage destroyed the
  net's wires inside an incremental global route
  (``global_route -start_incremental`` ... ``-end_incremental``). The second
  attempt's iteration 0 read 26,081 violations, against 25,439 in the
  flow's own first iteration on the unrouted block, and 510 in the first
  attempt, so nearly every net was routed again. The global router
  destroys the wire of each net that it reroutes incrementally (section 6.1
  of this record), and the ECO's own repair keeps the wires detached while
  it runs for that reason; the retry did not. Which nets the router took
  as changed there was not read.
- **The 495 markers.** In the first attempt they stood after iterations 0
  and 1, which are INCR iterations, in which no net with wires may move
  (section 6.3). Earlier ECOs held M1 and M2 spacing markers of the same
  kind through their INCR iterations and cleared them in iteration 3:
  ``eco4-pass3`` (section 7) and the release run ``pass8`` (section 13,
  654, 567, 567, then 4 and 0). Why the second attempt kept them from iteration 4
  to 16 was not found.

The change (commit 53fbeb7):

- split ends on a pin are looked for on the edges of all three INCR
  iterations (GCell lines 7k, 7k+2 and 7k+5) and extended; a net whose
  wire cannot be encoded again loses its wires and is routed from its
  guides if it has at most ``JSI_ECO_REROUTE_PINS`` pins (``FLW-1327``),
  and is otherwise reported and kept (``FLW-1328``);
- on ``DRT-1231`` with no new cell near, the net loses its wires and the
  router routes it from its guides, with no global route (``FLW-0977``;
  ``FLW-1329`` stops the stage if the net has no guides);
- where a new cell must move, every wire is detached around the
  incremental global route and only the moved cell's nets lose theirs.

Commit 53fbeb7 numbered the three new messages 980, 981 and 982, which
``grt_report.tcl`` already uses for 980 and 981; the next commit
renumbered them 1327 to 1329 and changed nothing else. Only the first
item has been run, on the database above, outside the stage. The other
two have not been run.
