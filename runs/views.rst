.. ------------------------------------------------------------------
.. views.rst  Hand-off views of the routed block and their read-back
.. ------------------------------------------------------------------

===============
Hand-off views
===============

1 Views
=======

``make views`` writes the block's hand-off views from the routed database
(``6_final.odb``, ``6_final.gds``) and the committed constraints into
``$(WORK_DIR)/views``, ``build/flow/views`` by default. It reruns no flow
step and stops when the routed database is missing. The rules and scripts
are in ``flow/views``, and the main Makefile takes them in with
``-include flow/views/views.mk``. The views are listed below.

=========================== ==================================================== ========================
File                        Content                                              Written by
=========================== ==================================================== ========================
``jsi.gds``                 the flow's final GDS with fill, copied               ``cp``
``jsi.lef``                 abstract: outline, pins, obstructions                ``physical.tcl``
``jsi.v``                   final netlist without taps, fillers and decaps        ``physical.tcl``
``jsi_physical.v``          final netlist with every cell                        ``physical.tcl``
``jsi_SS.spef``,            OpenRCX parasitics of each corner                    ``physical.tcl``
``jsi_TT.spef``,
``jsi_FF.spef``
``jsi_MODE_CORNER.sdc``     resolved constraints of each mode and corner (six    ``constraints.tcl``
                            files)
``jsi_MODE_CORNER.lib``     timing model of each mode and corner (six files)     ``model.tcl``
=========================== ==================================================== ========================

1.1 LEF
-------

The pins are those of ``write_abstract_lef``, one shape per signal pin on
M4, M5 or M6 as routed, and the supply pins ``VDD`` and ``VSS`` as their M9
straps, clipped at the keep-out by the power grid script. The writer covers
every layer whole or follows every shape, and neither leaves the monitor
keep-out open, so ``physical.tcl`` writes the OBS section itself. M1 to M7
are obstructed over the whole die except the north-east keep-out of
``JSI_KEEPOUT`` (20 um) square, as two rectangles. M8 and M9 carry the
writer's shapes of the power mesh, which crosses the keep-out by design.
Implant layers are left out of the abstract.

1.2 Netlists
------------

Both netlists come from ``write_verilog`` on the routed database. ``jsi.v``
leaves out every instance of a ``TAPCELL``, ``FILLER`` or ``DECAP`` master
and keeps the tie cells. On ``pass1`` it holds 77,367 instances (77,355
standard cells and 12 macros) and is identical to the flow's ``6_final.v``.
``jsi_physical.v`` holds all 177,177 instances.

1.3 SPEF
--------

``extract_parasitics`` runs once with the platform's ``rcx_patterns.rules``
and ``write_spef`` writes the result under each corner's name. The ASAP7
platform has one rules file with one process model, so the three files
hold the same parasitics, and the corners differ only in the Liberty that
they are timed with (SS at 0.63 V and 100 C, TT at 0.70 V and 0 C, FF at
0.77 V and 25 C).

OpenRCX takes the resistance of each via from the cut layers of the
database, and neither the technology LEF nor the rules file gives one.
The flow's estimation RC sets them with ``set_layer_rc``, so a routed
database carries whatever values that file held. ``physical.tcl``
therefore sets every cut layer to the kit's resistance from the
platform's ``setRC.tcl`` before it extracts. The values are listed below.

======== ====================== ==========================
Cut      Kit, extracted (ohm)   ``pass2`` database (ohm)
======== ====================== ==========================
V1       17.2                   18.26
V2       17.2                   16.21
V3       17.2                   11.40
V4       11.8                   3.47
V5       11.8                   11.8
V6, V7   8.2                    8.2
V8       6.3                    6.3
======== ====================== ==========================

On ``pass1``, and on ``pass2`` with the kit's values set, the SS file
equals sign-off's own extraction in every line but the date.

1.4 SDC
-------

``constraints.tcl`` reads ``flow/constraints/MODE.sdc`` with
``::clock_tree_built`` set and ``JSI_FLOW_TEST_PINS_FREE`` unset, as
sign-off does, on the routed block with one corner's Liberty and SPEF,
and writes it back with ``write_sdc``. Each mode and corner has its own
session and its own file, because the port budgets then refer to one
register clock pin each (``-reference_pin``), the one nearest the mean
clock arrival at that corner. These are the registers that sign-off
picks at each corner. The driving cell, loads, derates, case analysis
and exceptions stay as written. The script stops when no budget refers
to a register, which is the case before the clock tree is built.

1.5 Liberty
-----------

``model.tcl`` writes each model with ``write_timing_model`` in an
OpenROAD session of its own, with one corner's Liberty and SPEF loaded,
because a session with several corners writes the slow clock-to-output
into the fast model. It reads a copy of the mode's constraints without
``set_driving_cell`` (``work/MODE_CORNER_model.sdc``), because the writer
adds the port driver's delay to every arc. The writer also sets derates
and port loads aside, so the arcs carry no OCV derate and the chip
applies its own. Each model has setup and hold arcs from the ports to the
registers, clock-to-output arcs, pin capacitances and the clock tree
insertion of ``clk`` and ``pclk``.

1.6 Liberty of the kit
----------------------

Every timing view reads the kit's Liberty files as the platform
configuration lists them for each corner, with one change made by
``liberty.tcl`` in copies of the SEQ files under ``work/liberty``. The
kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their
CLK to GCLK fall arcs. With ``scan_en`` held at 1, OpenSTA then times the
clock behind all 61 gates differently from functional mode, although
the gates pass the clock in both. On ``pass1`` at SS the mean ``clk``
arrival came out at 431.6 ps in shift mode against 418.9 ps in func, and
the shift SDC took another reference register. The condition is removed
from those ten arcs in each file, and from nothing else. The sign-off
report gives the same ``clk`` arrival in both modes (418.9 ps at SS), and
the views agree with it only with this change.

2 Read-back checks
==================

``make check-views`` reads every view back with a tool and compares it
with the routed block or with the sign-off report, without rebuilding
any view. It runs the LEF and GDS checks and, for each of the six modes
and corners, a model check and a timing check, 14 in all, and fails if
any fails. Each check prints one ``VIEWS-CHECK`` line and exits with 1
for a miss and 2 when it cannot run, so a missing file, an unparsed
report or a crash also fails. Logs and the port tables are in
``work/checks``. The checks are listed below.

=========== =========== ==================================================== ================================
Check       Tool        Compares                                             Limit
=========== =========== ==================================================== ================================
``lef``     OpenROAD    abstract read with the kit's technology LEF against  exact
                        the routed block: size, every pin's name, use,
                        layer and shapes, supply pins on M9 only,
                        obstructions on M1 to M7, keep-out free of
                        obstructions on M1 to M7 and of pins
``gds``     KLayout     one top cell ``jsi``, bounding box equal to the      exact
                        abstract's size, shapes on M1 to M9 and V1 to V8,
                        no M1 to M7 shape in the keep-out
``model``   OpenSTA     setup slack at every data port and hold slack at     model at most 1 ps above and
                        every data input, of one model instance and of the   25 ps below the block
                        routed block with SPEF at the same corner, for each
                        mode and corner
``timing``  OpenSTA     worst setup and hold slack of ``jsi.v``,             2 ps from the sign-off report
                        ``jsi_CORNER.spef`` and ``jsi_MODE_CORNER.sdc``
                        read together, for each mode and corner
=========== =========== ==================================================== ================================

2.1 Model check
---------------

``block_ports.tcl`` times the routed block and ``check_model.tcl`` times a
wrapper holding one instance of the model, both with the same constraints:
the resolved SDC without its reference pins, derates and driving cell,
because the model has no inner pins and carries no derate. The slack at a
port is then compared directly. Setup is compared at inputs and outputs,
and hold at inputs only, since the writer gives one clock-to-output table,
the late one, so hold at an output is not modelled. The clock ports, the
two reset inputs (bounded by ``set_max_delay``, not by a clock) and the
nine unread inputs are not compared. An unread input must have no arc on
the model.

The model must never be more than 1 ps optimistic. It is allowed 25 ps of
pessimism, because its clock-to-output arcs come out late. Each output
arc is one table over load, built from the output driver, and the model
pin's capacitance is the internal wire to the port, which the timer adds
again as load. At the unbuffered ``scan_out`` ports (an open item of the
sign-off record) that wire is up to 33 fF, and the model reads up to
20.7 ps late at SS. At buffered outputs it reads 9 to 12 ps late at SS.
That part was not traced to its cause.

2.2 Timing check
----------------

``check_timing.tcl`` reads the corner's Liberty, the netlist without
physical-only cells, the corner's SPEF and the resolved SDC of the mode
and corner into
OpenSTA and compares the worst setup and hold slack with
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of the
sign-off report (``build/signoff/jsi/report.json``, or
``VIEWS_SIGNOFF_REPORT``). Every driver with a load must be annotated. The
1,230 drivers left without parasitics on ``pass1`` are the nine unread
inputs and the 1,221 dummy loads of the clock tree (``clkload*``), whose
nets have no load. On ``pass2`` there are 1,168.

The limit of 2 ps was set on ``pass1``, when one reference register
served all three corners and moved the FF setup slack by 0.7 ps. With
the SDC resolved for each corner and the kit's via resistances, the
views reproduce sign-off's session, and on ``pass2`` every figure agreed
to 0.1 ps. The limit is kept as a margin for the rounding of the written
constraints (four decimals in ps).

3 Results on pass1
==================

The block was first taken to views on run ``pass1``. At that time each
mode had one SDC, resolved with the three corners loaded together, and
the via resistances of the ``pass1`` database were the kit's. The views
were built from a copy of the database in a working folder, each
target under ``-j3`` with two threads a session, while the main flow ran
on the same machine. ``make views`` took 7 minutes 15
seconds, ``check-views`` 4 minutes 9 seconds and ``check-views-bad`` 71
seconds. All 14 checks passed.

The abstract and the GDS read back as listed below.

=========== ===========================================================================
Check       Result
=========== ===========================================================================
``lef``     1,284 pins (1,282 signal, ``VDD`` and ``VSS``), all equal to the block's,
            and obstructions on M1 to M9, none on M1 to M7 in the keep-out
            180.934 148.210 to 200.934 168.210 um
``gds``     top cell ``jsi``, box 0 0 to 200.934 168.210 um, 17 metal and via
            layers with shapes, no M1 to M7 shape in the keep-out
=========== ===========================================================================

The models agree with the block as listed below (model slack minus block
slack, over the compared ports).

======== ======= ============= ================== ============== ============
Mode     Corner  Setup ports   Setup difference   Hold ports     Hold
                               (ps)                              difference
======== ======= ============= ================== ============== ============
func     SS      1,269         -20.7 to 0.0       639            0.0
func     TT      1,269         -13.5 to 0.0       639            0.0
func     FF      1,269         -9.5 to 0.0        639            0.0
shift    SS      1,269         -20.7 to 0.0       639            0.0
shift    TT      1,269         -13.5 to 0.0       639            0.0
shift    FF      1,269         -9.5 to 0.0        639            0.0
======== ======= ============= ================== ============== ============

The netlist, SPEF and SDC give the sign-off slacks as listed below (ps).

======== ======= ============ ============ ============ ============
Mode     Corner  Setup WNS    Sign-off     Hold WNS     Sign-off
======== ======= ============ ============ ============ ============
func     SS      -92.8        -92.8        +14.0        +14.0
func     TT      +102.3       +102.3       +7.7         +7.7
func     FF      +181.6       +180.9       +1.7         +1.7
shift    SS      +5,326.4     +5,326.3     +14.0        +14.0
shift    TT      +5,533.2     +5,533.2     +7.7         +7.7
shift    FF      +5,649.8     +5,649.7     +1.7         +1.7
======== ======= ============ ============ ============ ============

Before the clock gate change of section 1.6 and with the SDC resolved at
SS alone, four of these missed, as listed below (ps).

======== ======= ====================== =====================
Mode     Corner  First build            Final
======== ======= ====================== =====================
func     FF      setup +186.7 (+5.8)    setup +181.6 (+0.7)
shift    SS      hold +27.2 (+13.2)     hold +14.0 (0.0)
shift    TT      hold +15.7 (+8.0)      hold +7.7 (0.0)
shift    FF      hold +6.3 (+4.7)       hold +1.7 (0.0)
======== ======= ====================== =====================

In the first build the worst shift hold path at SS ran between two scan
flops through SI (+27.2 ps), while sign-off reports the path from
``u_status.max_length[4]`` to ``u_validator.remaining[4]`` (+14.0 ps), the
same slack as in func.

4 Bad inputs
============

``make check-views-bad`` runs each check once on a bad input and passes
only when the check fails with exit 1 and the message given below. It
reads the views and the port tables that ``check-views`` left behind.
The lines below are from the ``pass1`` run, and those of ``pass2`` are
in section 6.4.

=============== ============================================== ==============================================================
Case            Bad input                                      Failure
=============== ============================================== ==============================================================
``lef``         the writer's own abstract                      ``obstruction on M1 in the keep-out: 0 0 200934 168210``
                (``-bloat_occupied_layers``), every layer      (and M2 to M7), ``VIEWS-CHECK lef FAIL (7 faults)``
                obstructed whole
``gds``         the GDS with its top cell renamed ``jsi_top``  ``top cells ['jsi_top'], expected exactly jsi`` and
                and a 2 um M1 square in the keep-out           ``M1 has a shape in the keep-out``
``model``       the func FF model against the block at SS      1,884 faults, setup -98.9 to +340.7 ps
``timing``      the func SDC at SS without                     setup -52.6 ps against -92.8 ps, hold +40.1 ps against
                ``set_propagated_clock`` (ideal clocks), at SS +14.0 ps, ``VIEWS-CHECK timing func_SS FAIL``
=============== ============================================== ==============================================================

5 Not checked
=============

The following was not run or not checked.

- No view was read by a chip-level flow, and the abstract was not routed
  against.
- The GDS was not compared with the LEF pin by pin, and no DRC or LVS was
  run on the copied GDS beyond sign-off's on the same file.
- ``jsi_physical.v`` is written but not read back.
- The model's clock tree insertion arcs and pin capacitances are not
  compared, and hold at outputs is not modelled. The block has no
  combinational port-to-port arc to compare.
- The TT and FF SPEF files are the single extraction under other names,
  since the kit has one process model.
- ``make views`` was run on copies of the ``pass1`` and ``pass2``
  databases in working folders, not on ``build/flow``.
- The ``pass1`` views were not built again with one SDC for each corner
  and the kit's via resistances.

6 Views of pass2
================

6.1 First build
---------------

``make -j3 views`` and ``make check-views`` were first run on the routed
block of ``pass2`` with the scripts of ``pass1``. All 15 views of that
build were written, and 11 of the 14 checks passed. The LEF, the GDS and
the six models passed, and three timing checks read optimistic against
the sign-off run of ``pass2``:

::

  VIEWS timing func_SS: setup WNS -100.4 ps, sign-off -106.4 ps, +6.0 ps beyond 2 ps
  VIEWS timing func_TT: setup WNS 122.2 ps, sign-off 118.2 ps, +4.1 ps beyond 2 ps
  VIEWS timing func_TT: hold WNS -17.8 ps, sign-off -20.7 ps, +2.9 ps beyond 2 ps
  VIEWS timing shift_TT: hold WNS -17.8 ps, sign-off -20.7 ps, +2.9 ps beyond 2 ps

6.2 Cause
---------

The worst paths of the views and of sign-off were compared at the same
endpoints. The libraries, the driving cell, loads, derates (macro
derates included), propagated clocks and the netlist were the same, and
the worst paths ran through the same cells. Two inputs differed.

The first is the SPEF. The worst setup path at SS runs from
``u_depth_stack.d1_level[21]`` to the enable of
``u_depth_stack.u_stage2_gate.u_icg``, with no port on it, and its launch
clock arrived 4.2 ps early in the views (613.6 ps against 617.8 ps at the
register's ``CLK``). The delays differed most at stages behind long
wires, such as ``clkbal_120`` (119.9 ps against 122.2 ps). The routed database of
``pass2`` carries the fitted via resistances of the flow's estimation RC
(section 1.3), and the views extracted with them, while sign-off extracts
with the kit's. On ``pass1`` the database still held the kit's values,
so the two extractions were equal then. The flow's own ``6_final.spef``
of ``pass2`` equals the first views' SPEF, so it carries the fitted
values as well.

The second is the SDC. Resolved with the three corners loaded, each
budget referred to one register for all corners (``clk``:
``u_status.snapshot_error_offset[17]``), while sign-off picks one at each
corner (``[16]`` at SS, ``u_escape.run_reach[64]`` at TT,
``u_input_stage.stage_data[38]`` at FF). On ``pass2`` the clock skew is
185.5 ps, and at TT the common register's arrival was 399.5 ps against
402.3 ps at sign-off's register. The worst TT setup path starts at
``m_axis_tready`` and the worst hold path at ``scan_in[9]``, so both
follow the reference arrival.

Trial sessions on the first views, each with one input replaced, share
out the miss as listed below (func mode, ps).

======== ======== ============ ================== ================ ======== ==========
Corner   Check    First build  Kit via R only     SDC per corner   Both     Sign-off
                                                  only
======== ======== ============ ================== ================ ======== ==========
SS       setup    -100.4       -106.4             -100.4           -106.4   -106.4
SS       hold     -18.5        -20.2              -18.4            -20.1    -20.1
TT       setup    +122.2       +120.9             +119.2           +118.2   +118.2
TT       hold     -17.8        -19.5              -18.9            -20.7    -20.7
======== ======== ============ ================== ================ ======== ==========

6.3 Fix
-------

``physical.tcl`` sets the cut layers to the kit's via resistances from
the platform's ``setRC.tcl`` before extraction (section 1.3), and
``constraints.tcl`` resolves one SDC for each mode and corner, in a
session with that corner's Liberty and SPEF (section 1.4). The model and
timing checks read the SDC of their own corner. The models were already
written one corner a session from the mode's SDC, so their reference
registers were resolved at their own corner. The tolerance stays at
2 ps.

6.4 Results
-----------

The views were built again from copies of the ``pass2`` ``6_final.odb``,
``.gds``, ``.sdc`` and ``.v`` in a working folder, against the sign-off
report of ``pass2``, each target under ``-j3`` with two threads a
session. ``make views`` wrote 19 files in 4 minutes 2 seconds,
``check-views`` took 2 minutes 21 seconds and ``check-views-bad`` 32
seconds. All 14 checks passed. The SS SPEF equals sign-off's extraction
in every line but the date, and the reference register of every budget
in the six SDC files equals that of sign-off's constraints at the same
mode and corner. ``jsi.v`` equals the flow's ``6_final.v``.

The timing checks give the figures listed below (ps).

======== ======= ==================== ==================== ============ ============
Mode     Corner  Setup WNS            Hold WNS             Setup        Hold
                 (first build)        (first build)        sign-off     sign-off
======== ======= ==================== ==================== ============ ============
func     SS      -106.4 (-100.4)      -20.1 (-18.5)        -106.4       -20.1
func     TT      +118.2 (+122.2)      -20.7 (-17.8)        +118.2       -20.7
func     FF      +182.5 (+184.3)      -20.6 (-20.0)        +182.5       -20.6
shift    SS      +5,315.9 (+5,317.2)  -20.1 (-18.5)        +5,315.9     -20.1
shift    TT      +5,519.8 (+5,521.0)  -20.7 (-17.8)        +5,519.8     -20.7
shift    FF      +5,634.9 (+5,636.5)  -20.6 (-20.0)        +5,634.9     -20.6
======== ======= ==================== ==================== ============ ============

Every difference reads +0.0 ps at the report's precision, against up to
+6.0 ps in the first build.

The other checks give the figures listed below. The model figures were
the same in the first build.

=============== ===========================================================================
Check           Result
=============== ===========================================================================
``lef``         1,284 pins (1,282 signal), obstructions on M1 to M9, keep-out free
``gds``         top cell ``jsi``, box 0 0 to 200.934 168.210 um, 17 metal and via layers
``model`` SS    setup at 1,269 ports -11.9 to 0.0 ps, hold at 639 ports 0.0 ps, both modes
``model`` TT    setup -7.7 to 0.0 ps, hold 0.0 ps, both modes
``model`` FF    setup -5.5 to 0.0 ps, hold 0.0 ps, both modes
=============== ===========================================================================

``check-views-bad`` ended with every case failing as expected. The
timing case reads:

::

  VIEWS timing func_SS: setup WNS -32.5 ps, sign-off -106.4 ps, +73.9 ps beyond 2 ps
  VIEWS timing func_SS: hold WNS 38.1 ps, sign-off -20.1 ps, +58.2 ps beyond 2 ps
  VIEWS-CHECK timing func_SS FAIL

The model case gave 1,895 faults (setup -148.4 to +345.6 ps). The two new
stops were each run once on a bad input. ``physical.tcl`` with a copy of
``setRC.tcl`` without its via lines ended with ``only 0 via resistances``,
and ``constraints.tcl`` with a mode SDC whose budgets count from the
clock alone ended with ``no port budget refers to a register``. Both
exited with 1.

6.5 Not checked
---------------

- The flow's own ``6_final.spef`` and final report of ``pass2`` were
  extracted with the fitted via resistances. Neither was changed here.
- The trial sessions of section 6.2 were run on func at SS and TT only.

7 Release block (run pass3)
===========================

``make views`` and ``make check-views`` ran on the routed block of run
``pass3`` with the report of its recorded sign-off run, at 2 threads a tool
and 3 jobs. The 19 files were built and all 14 checks passed. Every timing
check read the sign-off WNS within 0.1 ps (func SS setup -16.2 ps, hold
-20.2 ps; func TT +133.1 and -9.0 ps; func FF +190.9 and -5.7 ps; shift SS,
TT and FF setup +5,313.1, +5,519.0 and +5,635.3 ps). The bad-input cases
were not run again on this block.

8 Block of trial eco-pass11
===========================

``make views`` (10 min 8 s) and ``make check-views`` (6 min 46 s) ran one
after the other, without parallel jobs, at 2 threads a tool. They used the
signed-off block of trial ``eco-pass11`` (``runs/release.rst``, section 7)
with the report of its sign-off run. All 19 files were built and all 14
checks passed (LEF, GDS, six models within +1 and -25 ps, six timing
read-backs). Each timing check read the sign-off WNS to within 0.1 ps:

=====  ======  ============  ===========
Mode   Corner  Setup (ps)    Hold (ps)
=====  ======  ============  ===========
func   SS      +7.3          +7.1
func   TT      +135.3        +6.5
func   FF      +186.6        +2.8
shift  SS      +5,278.5      +7.1
shift  TT      +5,511.0      +6.5
shift  FF      +5,639.9      +2.8
=====  ======  ============  ===========

``make check-views-bad`` was not run on this block when the views were
built; it ran there later (43 s), and each of its cases failed as
expected. This is not a release block.

9 Release 1.3 block, run pass12
===============================

In the release clone, after ``--record`` and ``--release`` of run
``pass12`` (``runs/release.rst``, section 8), ``make views`` (8 min 43 s),
``make check-views`` (5 min 49 s) and ``make check-views-bad`` (37 s) ran
one after the other at 2 threads a tool, beside the clock figures, on the
release block with the report of ``make signoff``'s own sign-off run. All
19 files were built and all 14 checks passed (LEF, GDS, six models within
+1 and -25 ps, six timing read-backs). Each timing check read the
sign-off WNS to within 0.1 ps:

=====  ======  ============  ===========
Mode   Corner  Setup (ps)    Hold (ps)
=====  ======  ============  ===========
func   SS      +7.3          +7.1
func   TT      +135.3        +6.5
func   FF      +186.6        +2.8
shift  SS      +5,278.5      +7.1
shift  TT      +5,511.0      +6.5
shift  FF      +5,639.9      +2.8
=====  ======  ============  ===========

``make check-views-bad`` ended with every case failing as expected: the
writer's own abstract with obstructions over the keep-out (LEF, 7
faults), the GDS with its top cell renamed and an M1 shape in the
keep-out (2 faults), the FF model of func against the block's port slacks at SS (1,840
faults) and the timing read-back with ideal clocks (setup -12.3 ps and
hold +33.0 ps beyond 2 ps at func SS).

10 Release 1.4 block, run pass13
================================

In the release clone, after ``--record`` of run ``pass13``
(``runs/release.rst``, section 9), ``make views`` (13 min 11 s),
``make check-views`` (5 min 57 s) and ``make check-views-bad`` (35 s) ran
one after the other at 2 threads a tool, beside ``--release`` and DRC
seeds, on the release block with the report of ``make signoff``'s own
sign-off run. All 19 files were built and all 14 checks passed (LEF, GDS,
six models within +1 and -25 ps, six timing read-backs). Each model and
each timing read-back was written and read in a session of its own, one
mode and corner at a time. Each timing check read the sign-off WNS to
within 0.1 ps:

=====  ======  ============  ===========
Mode   Corner  Setup (ps)    Hold (ps)
=====  ======  ============  ===========
func   SS      +11.7         +27.7
func   TT      +127.6        +15.1
func   FF      +178.2        +6.4
shift  SS      +5,268.4      +27.7
shift  TT      +5,505.3      +15.1
shift  FF      +5,636.8      +6.4
=====  ======  ============  ===========

``make check-views-bad`` ended with every case failing as expected: the
writer's own abstract with obstructions over the keep-out (LEF, 7
faults), the GDS with its top cell renamed and an M1 shape in the
keep-out (2 faults), the FF model of func against the block's port slacks
at SS (1,803 faults) and the timing read-back with ideal clocks (setup
-11.6 ps and hold +12.5 ps beyond 2 ps at func SS).

11 Release 1.5 block, run pass15
================================

In the release clone, beside ``--release`` of run ``pass15``
(``runs/release.rst``, section 10) and a CI run, ``make views``,
``make check-views`` and ``make check-views-bad`` ran one after the other
at 2 threads a tool on the release block, with the report of the sign-off
run of step 4 there. All 19 files were built and all 14 checks passed
(LEF, GDS, six models within +1 and -25 ps, six timing read-backs), and
every bad case failed as expected (LEF with 7 faults, GDS with 2, a model
with 1,773, a timing read-back). The three together took about 30
minutes; their times were not taken one by one.
