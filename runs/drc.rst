.. ------------------------------------------------------------------
.. drc.rst  V1 corner spacing at the clock gate copies
.. ------------------------------------------------------------------

=====================================
V1 corner spacing at the gate copies
=====================================

1 Marker
========

The sign-off drc check of run ``pass3`` found one marker that stock blocks
do not show, while the detailed router had ended with 0 violations. For this
record the routed block of ``pass3`` was built again by ``make signoff`` in a
clean clone of commit dfa7e35, whose flow is that of the release. Its
sign-off run gave the same marker at the same place:

::

  OPEN  drc          3 of 4 items passed, 836 s
          fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both
          with a 5 nm M2 end-cap : 23nm' at (76.57, 150.49) in jsi; stock blocks have none
          note: the deck ran on 72 of the die's 357 windows; --seed draws others
          note: 36371 markers lie in 16 rules that stock blocks break too, and are not judged

V1.S.2 asks 23 nm from corner to corner between two V1 cuts when both have
an M2 end-cap of 5 nm (ASAP7 design rule manual, section 3.13). The same
section asks 27 nm when only one cut has the end-cap (V1.S.4) and 30 nm when
neither has (V1.S.3). The flow's KLayout deck counts an edge of a cut as
capped when M2 reaches more than 5 nm beyond it. The technology LEF gives
the router only ``SPACING 0.018`` on V1, measured in every direction.

2 Geometry
==========

The marker lies between two cuts of the leaf net
``clknet_leaf_63_u_escape.stage_clk``. The net has no non-default rule (the
tree's rules ``CTS_NDR_*`` sit on its root nets only) and three pins: the
leaf buffer, a dummy load and the gate copy ``u_escape.u_gate.u_icg_leaf32``
(``ICGx8DC_ASAP7_75t_R``, placed MX at (76.302, 150.390) um). The shapes at
the marker, read from ``6_final.gds`` with KLayout, are listed below in nm.

=====  ===========================  ===========================  ==================================
Layer  Shape                        Box (x1 y1 x2 y2)            Note
=====  ===========================  ===========================  ==================================
V1     cut of the cell's CLK pin    76550 150498 76568 150516    drawn in the cell and in its LEF
M2     CLK pin of the cell          76537 150498 78660 150516    runs on past the cut on both sides
V1     router's ``VIA12``           76572 150462 76590 150480    on the CLK pin's M1, next track down
M2     ``VIA12`` pad                76567 150462 76595 150480    the fixed via's 5 nm enclosure
M2     router's patch               76558 150462 76581 150480    minimum-area patch, to the left
=====  ===========================  ===========================  ==================================

The router reached the CLK pin with a ``VIA12`` on the pin's M1 stub and a
stacked ``VIA23`` to M3, 22 nm to the right of the pin's own cut and on the
next M2 track. The two cuts are 4 nm apart in x and 18 nm in y, so 18.4 nm
from corner to corner. The ``VIA12`` pad alone (28 nm of M2) is below the M2
minimum area, and the router lengthened it to 37 nm with a patch on the
left. That patch gives the router's cut a 14 nm end-cap towards the cell's
cut, whose own end-cap is the pin's M2. Both facing edges are capped, which
makes the pair a V1.S.2 case.

3 Cause
=======

The router holds V1 cuts to the LEF's 18 nm, and 18.4 nm passes. Neither the
corner rules of section 3.13 nor the end-cap condition exist in the
technology LEF, so no stage of the router can see this pair. The cell's cut
is fixed, and only the router's cut can move.

The pattern comes from the gate copies. ``ICGx8DC_ASAP7_75t_R`` draws its
CLK pin as an M2 rail with six V1 cuts down to M1 stubs. The leftmost stub
reaches 51 nm past the leftmost cut, and an M3 track crosses it where a
cut centred 22 nm from the pin's own falls on the next M2 track. There are 1,053 such copies in ``pass3``.

4 Same class on the die
=======================

Because the deck draws only a sample of windows, every V1 pair of the whole
``6_final.gds`` of ``pass3`` was measured (2,559,308 cuts: 223,964 routed,
189,672 drawn in cells, 2,145,672 in the supply grid). Pairs without overlap
in either direction and closer than 23 nm from corner to corner were kept,
and the end-caps were read from the merged M2. Eight pairs were found, all
the same: a cell's CLK cut of a gate copy and the router's ``VIA12`` 18.4 nm
away on the same net. No routed pair, and no pair with a supply grid cut,
is closer than 23 nm. The eight places are listed below.

================  ====  =================================================================  ======
Place (um)        Rule  Net                                                                Orient
================  ====  =================================================================  ======
(76.57, 150.49)   S.2   ``clknet_leaf_63_u_escape.stage_clk``                              MX
(81.97, 27.37)    S.2   ``clknet_leaf_110_u_validator.stage_clk``                          MX
(63.18, 99.19)    S.2   ``clknet_leaf_45_u_classifier.stage_clk``                          MX
(73.01, 85.49)    S.2   ``clknet_leaf_22_u_validator.stage_clk``                           R0
(96.87, 136.79)   S.2   ``clknet_leaf_3_u_compactor.skid_clk``                             R0
(181.11, 116.27)  S.2   ``clknet_2_1__leaf_u_tape_packer.g_row[0].g_entry[15].entry_clk``  R0
(181.11, 109.45)  S.2   ``clknet_2_2__leaf_u_tape_packer.g_row[2].g_entry[15].entry_clk``  MX
(62.10, 85.49)    S.4   ``clknet_leaf_29_u_input_buffer.tail_clk``                         R0
================  ====  =================================================================  ======

At (62.10, 85.49) the router's M2 leaves the cut to the right as a wire, with
no patch on the left, so only the cell's edge is capped.
The deck reports that pair as V1.S.4, which stock blocks also break, and the
check does not judge it.

5 Seed runs
===========

The drc check was run again on the same block with three other draws, one
at a time, from the project's folder:

::

  signoff run signoff/jsi.toml --only drc --seed N -D results=RESULTS --out OUT -j 4

Here ``RESULTS`` is the results folder of the rebuilt block and ``OUT`` a
folder of each run's own. The results are listed below. Seed 0 is the run
inside ``make signoff``, whose time includes the other checks that ran beside
it. The places of section 4 that fell in each draw were found from its
window files.

====  =======  ======================================  =========================  =============  ======
Seed  Windows  V1.S.2 markers (places of section 4)    Other judged rules         Stock markers  Time
====  =======  ======================================  =========================  =============  ======
0     72       (76.57, 150.49)                         none                       36,371         836 s
1     72       (81.97, 27.37), (76.57, 150.49)         none                       40,314         656 s
2     72       (63.18, 99.19)                          none                       38,140         626 s
3     72       (63.18, 99.19), (81.97, 27.37),         V7.AUX.1, 14 markers       37,855         621 s
               (76.57, 150.49)
====  =======  ======================================  =========================  =============  ======

Every V1.S.2 marker is one of the places of section 4, and each draw found
exactly those of them that lay in its windows. The V1.S.4 pair at
(62.10, 85.49) was drawn by seeds 0 and 2 and counted with the stock
markers. The four draws together covered 179 of the 357 windows, and four
places of section 4 lay in none of them.

Seed 3 also drew a class that the other draws missed: V7.AUX.1 ("V7 must be
inside M7 and M8") at y = 71.35 um, x from 172.21 to 172.71 um and from
176.53 to 177.03 um. These are two of the four supply-grid arrays
``via7_8_544_8_1_7_78_78`` in ``6_final.def``, 7 cuts each, where an M8
shape overlaps an M7 strap of the tape buffer's grid by 8 nm, so that the
32 nm cuts stand 12 nm outside M8. Its cause lies in the power grid and was
not examined further here.

6 Fix
=====

The fix gives the router the missing distance around every cut that it
cannot move. ``flow/scripts/route_rules.tcl`` runs before detailed routing
and puts a V1 obstruction over each V1 cut drawn in a placed cell (pin and
obstruction shapes of the cell's LEF), larger by 5 nm on every side, which
is 23 nm less the LEF's 18 nm. The router keeps its own cuts 18 nm from the
obstruction, and so at least 23 nm from the cell's cut, whatever the M2
around them. ``flow/scripts/route_rules_clear.tcl`` runs after detailed
routing and removes every V1 obstruction before ``5_2_route.odb`` is
written. No other step of the flow puts obstructions on V1.

The hooks take effect through two lines of ``flow/config.mk``, under
routing:

::

  export PRE_DETAIL_ROUTE_TCL  = $(JSI_SCRIPTS)/route_rules.tcl
  export POST_DETAIL_ROUTE_TCL = $(JSI_SCRIPTS)/route_rules_clear.tcl

The keep-out also forbids some placements that the rules allow. A router cut
in line with a cell's cut on the next track, 18 nm away, meets V1.S.1 but
lies within the obstruction's 18 nm. In ``pass3`` there are 145 such cuts.

7 Check without a full route
============================

The router's own checker (``drt::check_drc``) was run on ``5_2_route.odb``
of ``pass3`` with and without the keep-out, in 20 um tiles over the whole
die (13 minutes and under 5 GB at 4 threads for each run, against a
whole-die call that ended on signal 9 at 34 GB). The hook printed:

::

  [INFO FLW-1312] V1 keep-out of 5 dbu around 189672 cell cuts in 12365 instances

The number of cuts equals the count of cell cuts in ``6_final.gds``. The
comparison is given below.

====================================================  ========  ========
Router's checker on ``pass3``                         Without   With
====================================================  ========  ========
Cut Spacing markers on V1 (router cut to keep-out)    0         153
Markers of every other kind                           991       991
====================================================  ========  ========

The 153 are exactly the router cuts that a geometric count of the GDS puts
inside the keep-out: the eight of section 4 and the 145 in line. In a window
around the marker alone, the checker gave:

::

  violation type: Cut Spacing
        srcs: net:clknet_leaf_63_u_escape.stage_clk obstruction:
        bbox = (76.5720, 150.4800) - (76.5730, 150.4930) on Layer V1

``route_rules_clear.tcl`` then removed 189,672 obstructions (``FLW-1313``),
the same number that the hook had made. Pin access (``pin_access`` on
``5_1_grt.odb``) gave the same counts with and without the keep-out,
0 standard cell pins without an access point among 260,225. Pin access
therefore does not take the obstructions into account, and detailed routing
must move those access vias itself. The two stops of the hook
were each seen once: ``FLW-1311`` on an instance turned to R90 and
``FLW-1310`` on a technology whose V1 spacing was raised to 23 nm.

A route made with the hooks can be checked in the same way: the tiled
``drt::check_drc`` with the keep-out must report no Cut Spacing marker on
V1, and the measurement of section 4 must find no pair under 23 nm.

8 Not checked
=============

No detailed route was run with the hooks, so it is not known whether the
router clears all 153 cuts within its iterations, nor what the change costs
in run time. The routed ECO (``flow/scripts/eco.tcl``) calls
``detailed_route`` on its own and does not source the hooks. The 991 markers
that the router's checker reports on the unchanged ``pass3`` route, after
its last iteration had reported none, were not examined. V2 and V3 carry the
same corner rules in section 3.13 and were not measured. The V7.AUX.1 arrays
of section 5 are not touched by this fix.

9 Supply via arrays narrower than their cuts
============================================

The V7.AUX.1 places of section 5 come from the power grid step. pdngen
names each via array that it generates ``viaA_B_W_H_...``, with W and H
(nm) the overlap of the two straps that it joins. On the floorplan of
``pass5`` (``2_floorplan.odb``, the same grid as ``pass3``) four of the 200
V7 arrays are ``via7_8_544_8_1_7_78_78``: each sits on an 8 nm overlap
between the end of a tape buffer M7 strap and the edge of a core M8 strap,
at y = 71.348 um and x = 143.782, 148.102, 172.186 and 176.506 um, so its
32 nm cuts stand 24 nm outside M8. The two that seed 3 drew are among them.

``pdn_finish.tcl`` now takes every supply via array whose cuts are wider
or taller than the overlap in its name out of the grid (``FLW-0923``),
and stops the flow if one is left (``FLW-0924``). The M7 straps of the
tape buffer join M8 at their other crossings. Run on the floorplan of
``pass5``, the check found the four arrays and failed (``FLW-0924``, the
bad input); after the removal it found none. This comes after run
``pass5`` and the trial ``pass6``, so no routed block and no draw of the
deck has it yet, and its effect on the IR drop (two of the tape buffer's
M7 straps lose one crossing each) is not yet measured.

10 Seed runs on the release block of pass5
==========================================

The drc check was run on the routed block of release 1.1 (``pass5``) with
seeds 1, 2 and 3, one after another at 4 threads, with the command of
section 5 (``RESULTS`` the results folder of that release run):

====  =======  ================================================  =========================  ======
Seed  Windows  Judged markers                                    Stock markers              Time
====  =======  ================================================  =========================  ======
0     72       none (run inside ``make signoff``)                n/a                        n/a
1     72       none                                              38,923 in 16 rules         850 s
2     72       none                                              38,778 in 17 rules         870 s
3     72       V7.AUX.1, 14 markers at y = 71.35 um, x from      36,990 in 16 rules         843 s
               172.2 to 172.7 and from 176.5 to 177.0 um
====  =======  ================================================  =========================  ======

No V1.S.2 marker was drawn in any of them, so the keep-out of section 6
held in every window drawn. Seed 3 drew the same two V7.AUX.1 arrays as on
``pass3``: the grid of ``pass5`` still has the four narrow arrays of
section 9, whose removal came after that run. The four draws together
cover about 161 of the 357 windows, counted from the position of each
window file's cuts, which is an estimate (two windows of a draw can fall
on one count). The block of release 1.1 therefore fails drc in the draw of
seed 3, a miss that the release run did not see.

11 Seed 3 on the block of release 1.2
======================================

``signoff run signoff/jsi.toml --only drc --seed 3 -j 4`` ran in the
release clone on the block of run ``pass8`` (commit 632da11, with the
supply via fix of section 9), with an output folder of its own: drc passed
(3 of 3 items, 12 min 48 s), with no judged marker. The same draw on the
block of release 1.1 found 14 V7.AUX.1 markers (section 10). The other
seeds were not drawn on this block, so the deck has judged it on the
windows of seeds 0 and 3 only.

12 Seeds on the block of trial eco-pass11
=========================================

The drc check ran on the block of trial ``eco-pass11`` (the ECO of commit
e4a7975 on the block of ``pass11``, ``runs/release.rst``, section 7) with
seeds 1 to 4, two at a time at 4 threads, beside that block's sign-off run
(seed 0), each with an output folder of its own:

::

  signoff run signoff/jsi.toml --only drc --seed N --out OUT -j 4

====  =======  ==============  =========================  ======
Seed  Windows  Judged markers  Stock markers              Time
====  =======  ==============  =========================  ======
0     72       none            36,590                     n/a
1     72       none            38,483 in 18 rules         858 s
2     72       none            38,714 in 18 rules         836 s
3     72       none            37,122 in 17 rules         645 s
4     72       none            38,217 in 17 rules         640 s
====  =======  ==============  =========================  ======

Every draw passed (3 of 3 items each). Seed 3, which found 14 V7.AUX.1
markers on the block of release 1.1 (section 10), found none here, as on
the block of release 1.2 (section 11). How many of the 357 windows the
five draws cover together was not counted. Seed 0's time is part of the
sign-off run and is not given.

13 Seeds on the release 1.3 block
=================================

The drc check ran on the block of release 1.3 (run ``pass12``, commit
dffbd25, ``runs/release.rst``, section 8) with seeds 1 to 4 in the release
clone, two at a time at 4 threads, beside that run's ``--record`` and
``--release`` runs, each with an output folder of its own:

::

  signoff run signoff/jsi.toml --only drc --seed N --out OUT -j 4

====  =======  ==============  =========================  ======
Seed  Windows  Judged markers  Stock markers              Time
====  =======  ==============  =========================  ======
0     72       none            36,590 in 18 rules         n/a
1     72       none            38,483 in 18 rules         711 s
2     72       none            38,714 in 18 rules         684 s
3     72       none            37,122 in 17 rules         676 s
4     72       none            38,217 in 17 rules         673 s
====  =======  ==============  =========================  ======

Every draw passed (3 of 3 items each), with no class of marker beyond
the stock rules. Seed 0 is the draw of ``make signoff``'s own sign-off
run; its time is part of that run. The stock marker counts equal those of
trial ``eco-pass11`` seed for seed (section 12): the two blocks' final
DEF files (cells, places and wires) compared equal, apart from lines
starting with ``#`` or naming a date or version. How many of the 357 windows the five draws cover together
was not counted, so DRC outside the drawn windows is still not judged.

14 Window coverage of the release 1.3 draws
===========================================

The deck runs in windows of a grid over the die, 21 columns by 17 rows of
9.568 x 9.895 um on this block (357 windows), and each draw checks 72 of
them. ``checks/drc_windows.py`` reads the output folders of sign-off runs
and finds the windows that each one drew. The command writes every drawn
window as ``drc/windowN.gds``, with each shape that touches the window or
a narrow margin around it, whole, and the nearest tap cell. The script
reads the die outline from these files and places each file on the one
grid square within 1 um of which at least 95% of its small shapes (both
sides under 1 um) have their centre. It stops with an error when no square
or more than one fits, when a folder, ``report.json`` or
``drc/violations.txt`` is missing, when a line of ``violations.txt`` does
not parse, when the number of window files differs from the report's note,
when the stock markers in ``violations.txt`` differ from the report's
figure, or when the folders judged different GDS files. Judged markers are
those of the rules that the report fails (``rule/NAME``).

The script ran on the five draws of section 13, in the order of the seeds:

::

  klayout -b -r checks/drc_windows.py -rd folders=OUT0,OUT1,OUT2,OUT3,OUT4

Here ``OUT0`` is ``build/signoff/jsi`` of the release clone (seed 0, the
draw of ``make signoff``) and ``OUT1`` to ``OUT4`` are the folders of seeds
1 to 4. The run took 2 min 53 s. A window is named
column.row from the south-west corner, so window c.r spans x from 9.568c
to 9.568(c + 1) um and y from 9.895r to 9.895(r + 1) um. The counts are
listed below, where new windows are those that no earlier seed drew.

====  =======  ===  =====  ==============  =============
Seed  Windows  New  Union  Judged markers  Stock markers
====  =======  ===  =====  ==============  =============
0     72       72   72     0               36,590
1     72       45   117    0               38,483
2     72       39   156    0               38,714
3     72       25   181    0               37,122
4     72       16   197    0               38,217
====  =======  ===  =====  ==============  =============

The windows of each draw, as the script printed them:

::

  seed 0  0.8 0.10 0.11 0.12 0.14 1.15 2.4 2.16 3.2 3.15 4.2 5.8 5.9 5.14
          6.2 6.4 6.5 6.6 6.7 6.8 6.12 6.15 7.2 7.3 7.6 7.14 8.0 8.14 8.15
          9.14 11.15 12.1 12.5 12.6 12.8 12.11 12.12 12.15 13.1 13.2 13.3
          13.7 13.11 13.12 13.13 14.2 14.10 14.11 14.12 14.14 15.8 16.2
          16.6 16.8 16.9 17.4 17.5 17.6 17.9 17.11 17.13 18.8 18.10 19.1
          19.3 19.4 19.5 19.6 19.10 20.0 20.5 20.14
  seed 1  0.10 1.8 1.9 1.15 3.1 3.15 4.2 4.14 4.15 5.2 5.4 5.6 5.9 5.14
          5.15 6.1 6.3 6.6 6.9 7.5 7.6 7.9 7.12 7.15 8.0 8.2 8.15 9.2 9.14
          10.8 11.6 11.13 11.14 11.15 12.0 12.3 12.5 12.6 12.7 12.12 12.14
          12.15 13.3 13.5 13.8 13.9 13.11 13.12 13.13 13.14 14.7 14.8 14.9
          14.10 15.3 16.1 16.2 16.3 16.4 16.6 16.11 16.13 16.15 17.5 17.10
          17.12 17.14 19.6 19.10 19.12 20.5 20.7
  seed 2  0.5 0.6 0.9 0.11 1.10 3.14 4.2 4.7 4.8 4.14 5.0 5.2 5.10 5.16
          6.6 6.8 6.10 6.13 6.14 6.15 7.2 7.4 7.7 7.10 7.13 7.14 8.3 9.1
          9.6 10.15 11.0 11.1 11.2 12.1 12.3 12.6 12.8 12.9 12.10 12.12
          12.13 12.14 12.15 12.16 13.1 13.3 13.5 13.7 13.10 13.12 13.13
          13.14 14.1 14.3 14.8 14.14 15.2 16.1 16.3 16.4 16.5 16.8 16.12
          17.4 17.11 18.3 18.5 19.3 19.9 19.10 20.4 20.9
  seed 3  0.12 0.13 0.14 1.6 1.8 1.11 1.12 1.13 1.14 2.15 3.1 3.2 3.14
          3.16 4.2 4.14 4.15 6.3 6.6 6.7 6.9 6.10 6.11 7.0 7.1 7.2 7.7 7.9
          7.10 7.12 7.16 8.2 8.6 8.15 9.0 9.2 9.14 9.16 11.9 11.14 12.6
          12.7 12.11 12.12 12.13 12.15 13.2 13.3 13.8 13.11 13.13 13.14
          13.15 14.3 14.10 14.14 14.15 16.4 16.5 16.7 16.8 17.0 17.2 17.3
          17.4 17.8 17.13 18.7 19.4 19.6 19.9 19.13
  seed 4  0.0 0.4 0.5 0.8 0.11 0.12 0.13 1.7 1.8 1.14 2.14 3.2 4.2 4.8 5.0
          5.2 5.5 6.1 6.2 6.6 6.8 6.9 6.12 6.15 7.2 7.3 7.4 7.8 7.10 7.13
          7.15 8.0 8.1 8.2 8.3 9.2 9.9 10.1 12.1 12.2 12.3 12.7 12.9 12.12
          12.13 12.14 12.16 13.2 13.7 13.8 13.12 14.1 14.4 14.7 14.13
          15.15 16.3 16.5 16.7 16.8 16.10 17.0 17.2 17.5 17.6 17.10 17.13
          19.4 19.6 19.8 20.9 20.13

The five draws together covered 197 of the 357 windows, and 160 were never
drawn. The map below is the script's own (``#`` drawn, ``.`` never drawn,
north at the top, column 0 at the left):

::

     16   ..##.#.#.#..#........
     15   .########.#######....
     14   ##########.####..#..#
     13   ##....##...####.##.##
     12   ##....##....###.##.#.
     11   ##....#.....###.##...
     10   ##...###....###.####.
      9   ##...###.#.####.##.##
      8   ##..####..#.########.
      7   .#..#.##....###.#.#.#
      6   ##...#####.##...##.#.
      5   #....###....##..#####
      4   #.#..###......#.##.##
      3   ......###...########.
      2   ...#######.#######...
      1   ...#..#########.#..#.
      0   #....#.###.##....#..#

The windows never drawn are listed by row below. The script prints the box
of each.

===  ===================  ==============================================
Row  y (um)               Columns never drawn
===  ===================  ==============================================
0    0.000 to 9.895       1, 2, 3, 4, 6, 10, 13, 14, 15, 16, 18, 19
1    9.895 to 19.789      0, 1, 2, 4, 5, 15, 17, 18, 20
2    19.789 to 29.684     0, 1, 2, 10, 18, 19, 20
3    29.684 to 39.579     0, 1, 2, 3, 4, 5, 9, 10, 11, 20
4    39.579 to 49.474     1, 3, 4, 8, 9, 10, 11, 12, 13, 15, 18
5    49.474 to 59.368     1, 2, 3, 4, 8, 9, 10, 11, 14, 15
6    59.368 to 69.263     2, 3, 4, 10, 13, 14, 15, 18, 20
7    69.263 to 79.158     0, 2, 3, 5, 8, 9, 10, 11, 15, 17, 19
8    79.158 to 89.052     2, 3, 8, 9, 11, 20
9    89.052 to 98.947     2, 3, 4, 8, 10, 15, 18
10   98.947 to 108.842    2, 3, 4, 8, 9, 10, 11, 15, 20
11   108.842 to 118.736   2, 3, 4, 5, 7, 8, 9, 10, 11, 15, 18, 19, 20
12   118.736 to 128.631   2, 3, 4, 5, 8, 9, 10, 11, 15, 18, 20
13   128.631 to 138.526   2, 3, 4, 5, 8, 9, 10, 15, 18
14   138.526 to 148.421   10, 15, 16, 18, 19
15   148.421 to 158.315   0, 9, 17, 18, 19, 20
16   158.315 to 168.210   0, 1, 4, 6, 8, 10, 11, 13, 14, 15, 16, 17, 18, 19, 20
===  ===================  ==============================================

Compared with the macro boxes of the release build (``macros.tsv`` of its
flow folder), 74 of the 160 lie at least half over a macro, out of 94 such
windows on the die, and 62 hold no part of a macro. Columns 2 to 4 and 8 to
11 of rows 3 to 13 lie over the four input buffer macros, and 66 of their
77 windows were never drawn.

Run on a copy of the seed 1 folder (``BAD`` below) with one line added to
its ``violations.txt``, the script stopped with exit status 1:

::

  drc_windows: ERROR BAD/drc/violations.txt line 38484 not parsed: 'M2.S.1 12.0 13.0 nan'

It also stopped on a folder that does not exist and on the same copy with
three window files removed (``69 window files, the report says 72
windows``). The window found for eight files (windows 0, 17, 40 and 71 of
seeds 0 and 2) was compared by hand with the extent of their V1 shapes, and
agreed. The script does not reproduce the command's draw, so it tells which
windows were drawn, not which a further seed would draw. The 160 windows
never drawn have not been checked by the deck on this block, so DRC there
is not judged. To count the coverage of a new block, the same command is
given the output folders of its draws.

15 Seed 0 on the routed trial t16
=================================

The routed trial ``t16`` of the release 1.4 flow (``runs/clock_tree.rst``,
section 13.4), whose hold cells are the kit's delay cell ``HB4xp67``, was
drawn once before any ECO, with the sign-off draw's seed:

::

  signoff run signoff/jsi.toml --only drc --seed 0 -j 4 --out OUT

The check passed, 3 of 3 items, in 562 s. The deck ran on 72 of the 357
windows and judged no marker; 36,656 markers lay in 16 rules that stock
blocks break too (release 1.3's seed 0: 36,590 in 18 rules). This is a
trial block, not the release block, so its windows are not counted in the
coverage of section 14.

16 Release 1.4: seeds and window coverage
=========================================

On the release block of release 1.4 (run ``pass13``, ``runs/release.rst``,
section 9), the sign-off draw of ``make signoff`` (seed 0), the draws of
``--record`` and ``--release`` (the same 72 windows) and 34 further seeds
ran, each with its own output folder, two or three at a time beside the
release runs, the views and the clock figures, from 23:00 to 01:09 UTC:

::

  signoff run signoff/jsi.toml --only drc --seed N --out OUT_N -j 4
  (N = 1 to 24 and 101 to 110; 539 to 846 s each)

Every draw passed, 3 of 3 items, with no judged marker; the stock
markers of each draw lay between 35,462 and 40,810. The coverage was
counted over all 37 folders in one run of ``checks/drc_windows.py``
(20 min 11 s):

::

  klayout -b -r checks/drc_windows.py -rd folders=OUT0,OUT_record,OUT_release,OUT_1,...,OUT_110

=========  ===  =====  =========  ===  =====
Seed       New  Union  Seed       New  Union
=========  ===  =====  =========  ===  =====
0          72   72     16         1    278
1          47   119    17         2    280
2          34   153    18         5    285
3          24   177    19         0    285
4          16   193    20         0    285
5          15   208    21         1    286
6          13   221    22         4    290
7          10   231    23         4    294
8          10   241    24         3    297
9          5    246    101 to     9    306
                       110
10         6    252
11         3    255
12         8    263
13         4    267
14         6    273
15         4    277
=========  ===  =====  =========  ===  =====

The draws covered **306 of the 357 windows**; 51 were never drawn, and
time ran out before every window had been drawn. The new windows per
seed fell from 47 to about 1, so the draw favours some windows: 29 of the
51 lie over or beside the four input buffer macros (columns 2 to 4 and 8
to 11, rows 3 to 12). The map, as the script printed it (``#`` drawn,
``.`` never drawn, north at the top, column 0 at the left):

::

     16   ######.###.###...#...
     15   #################....
     14   ###############.#####
     13   #####################
     12   ##...###...##########
     11   ##..######.##########
     10   ###..####..####.#####
      9   ###..#####.##########
      8   ##..#################
      7   ###.####....#########
      6   ####.#####.##########
      5   #########..##########
      4   #.#..################
      3   #.###################
      2   #.################.##
      1   #.################.##
      0   #..##################

Windows never drawn (column.row): 1.0 2.0 1.1 18.1 1.2 18.2 1.3 1.4 3.4
4.4 9.5 10.5 4.6 10.6 3.7 8.7 9.7 10.7 11.7 2.8 3.8 3.9 4.9 10.9 3.10
4.10 9.10 10.10 15.10 2.11 3.11 10.11 2.12 3.12 4.12 8.12 9.12 10.12
15.14 17.15 18.15 19.15 20.15 6.16 10.16 14.16 15.16 16.16 18.16 19.16
20.16. DRC there is not judged on this block.

Eight window files, all beside the input buffer macros, had not exactly
one grid square holding 95% of their small shapes within 1 um (none, or
two). The script now takes the fullest square when it holds
at least twice as many small-shape centres as the next, and lists each
such file (commit 634811a): windows 10.4 (twice), 3.5, 7.12, 2.10
(twice), 3.6 and 4.5, with 195 of 296 to 4,245 of 5,115 shapes in the
chosen square. Run again on release 1.3's five draws, the changed script
gave the same 197 windows with no file placed this way. On a copy of one
file with 160 small shapes planted in the next square (205 against 195)
it stopped with exit status 1:

::

  drc_windows: ERROR .../bad_plurality/drc/window70.gds: 0 grid squares hold 95% of its 456 small
    shapes within 1 um, and the fullest square holds 205 against 195, under 2 times, so the window
    is not known

The eight placements were not compared by hand with the windows' shapes.
