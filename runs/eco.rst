.. ------------------------------------------------------------------
.. eco.rst  Routed ECO on sign-off parasitics, trials eco-pass2 and eco-pass3
.. ------------------------------------------------------------------

==================
Routed ECO
==================

1 Stage
=======

The ECO stage (``make eco``, ``flow/scripts/eco.tcl``) repairs the routed
block on the parasitics of the last sign-off run and routes the change
incrementally. It reads the routed database before the ECO
(``5_route.pre_eco.odb``, which the target copies from ``5_route.odb``), the
flow's constraints with the tree built, and the sign-off SPEF at the slow
(``SS.spef``) and fast (``FF.spef``) corners. Its steps are listed below.

====  ==================  ==========================================================
Step  Command             Action
====  ==================  ==========================================================
1     ``grt::have_routes``  reads the global routes from the database's guides, and
                          stops (``FLW-0996``) when a routed net has none
2     ``read_spef``       sign-off parasitics, one file a corner
3     ``repair_design``   slew, capacitance and fanout
4     ``repair_timing``   setup (margin ``JSI_SETUP_MARGIN_ECO``, 5 ps), then hold
                          (margin ``JSI_HOLD_MARGIN_ECO``, 3 ps)
5     legalization        unchanged cells are locked, so only new and resized
                          cells move in ``detailed_placement``
6     wire removal        every net on a new, resized, moved or removed cell, or
                          with a pin that changed net, loses its wires
7     global routing      ``global_route -end_incremental`` routes those nets again
8     detailed routing    ``detailed_route``, retried up to three times on
                          ``DRT-1231``; stops on any violation (``FLW-0997``) or
                          unrouted net (``FLW-0998``)
9     fill and write      fill cells, supply connection, ``5_route.odb``
====  ==================  ==========================================================

The ORFS steps ``do-finish do-gds`` then make ``6_final.odb`` and
``6_final.gds`` from the new ``5_route.odb``.

During repair every net that repair does not touch keeps its sign-off
parasitics. A net that repair changes is invalidated, rerouted globally and
estimated from its new global route, because the script selects
``global_routing`` as the source of estimates before ``repair_design``, and
``repair_timing`` selects ``detailed_routing`` on a routed block, which
behaves the same. At iteration 0 of setup repair the resizer read
-106.361 ps, the sign-off figure. Note that the placement estimates cannot
be selected for changed nets through ``repair_timing``, since the command
sets its own source whenever the design is routed.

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
