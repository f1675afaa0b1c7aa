.. ------------------------------------------------------------------
.. checks.rst  Results of the project's own sign-off scripts
.. ------------------------------------------------------------------

==========================
Own sign-off scripts
==========================

1 Scripts and run
=================

The sign-off command covers most targets of the specification. Five short
scripts under ``checks/`` cover the rest. ``make check-own`` runs them all on
the current flow results, and each writes its figure to
``runs/checks/KEY.txt``. While a limit is missed, the script keeps a row under
its key in ``signoff/pending``, and it removes the row once the limit is met.
``make check-own-bad`` runs each script on a bad input (section 7). A script
ends with exit status 0 when its limit is met, 1 when it is missed and 2 when
it cannot run, which covers a missing file, tool, log line or report section,
an unparsed line, a crash and a time-out.

The block is one flat level, so no flat timing across a hierarchy is needed
and no script of the project's own provides it.

The figures below come from the clean rebuild of 2026-12-22 with
``6_final.odb`` written at 2026-12-23 01:16 UTC. The inputs of each check and
their time stamps are listed in its ``runs/checks/KEY.txt``. The results are
summarized in the table below.

================  ================================  =============================  ========
Key               Target                            Measured                       Verdict
================  ================================  =============================  ========
four_state        No control output unknown after   0 of 7 unknown, synthesized    Met
                  reset (Icarus)                    and final netlists
slvt_share        At most 35% SLVT cells            6.7% (5,165 of 77,355)         Met
rc_correlation    95% of nets over 20 um within     20.1% of 6,961 nets            Missed
                  10% of OpenRCX
wns_correlation   Post-CTS and global-route WNS     103.2 ps and 102.2 ps from     Missed
                  within 25 ps of sign-off          sign-off's -92.8 ps
figures           None, for the record              Section 6                      Recorded
================  ================================  =============================  ========

2 Four-state simulation
=======================

``checks/four_state.py`` simulates a netlist with Icarus Verilog 13, the kit's
RVT cell models and the behavioural macro models of ``macros/``. The kit has
Verilog models of its RVT cells only, so a copy of the netlist names every L
and SL cell by its RVT twin, which has the same function. The testbench
``checks/four_state_tb.sv`` holds both resets low for 30 ``pclk`` cycles,
releases them together, idles for 20 ``pclk`` cycles, then sends the document
``{"a":[1,2]}`` in one beat while it reads ``ID`` over APB, and idles for 20
more cycles. ``scan_en`` and ``test_mode`` stay low.

Each control output is sampled on every falling edge of its clock from edge 5
onwards, counted from time 0, so the samples also cover the reset itself.
Edge 5 is the latest edge at which ``irq`` must have cleared (Outrigger-JSI
Ports and Registers, section 8). The outputs judged are listed below.

=====================  ========
Output                 Clock
=====================  ========
``s_axis_tready``      ``clk``
``m_axis_tvalid``      ``clk``
``m_axis_tlast``       ``clk``
``m_axis_tkeep``       ``clk``
``pready``             ``pclk``
``pslverr``            ``pclk``
``irq``                ``pclk``
=====================  ========

A netlist that stays in reset would show no unknown value at all. The run
therefore also fails unless ``s_axis_tready`` is 1 at the end, the tape holds
one last beat with six entries and ``{`` at offset 0 in lane 0, and the ``ID``
read returns 0x4A534901. Both netlists gave these results.

The table below gives the two runs.

==============  ==========================  =======  ========  ==========
Netlist         File (written, UTC)         Samples  Unknown   Simulation
==============  ==========================  =======  ========  ==========
Synthesized     ``1_2_yosys.v`` (20:47)     873      0 of 7    6 s
Final           ``6_final.v`` (01:16)       873      0 of 7    17 s
==============  ==========================  =======  ========  ==========

The bad input joins the D pin of the ``u_registers.irq`` flop to its own QN
pin in a copy of the synthesized netlist, so that flop keeps the unknown
value it starts with, as a flop without its reset would. The check failed
with ``irq`` unknown in 69 samples (exit 1).

Not checked here: the simulation has zero delay, so it says nothing about
timing. Only the reset of both domains together from power-up is simulated,
because a reset of one domain alone in mid-traffic is a test of the bench.
Data outputs (``m_axis_tdata``, ``prdata``) and ``scan_out`` are not judged,
since the interface leaves them undefined at those times. The L and SL cells
are simulated by the RVT models.

3 SLVT share
============

``checks/slvt_share.py`` counts the instances of ``6_final.odb`` by the
threshold flavour in their cell name (``_ASAP7_75t_R``, ``_L``, ``_SL``). The
share is the SLVT count over all counted cells. The cells counted and left out
are listed below by LEF class.

======================  =================================================  ========
LEF class               Cells                                              Counted
======================  =================================================  ========
CORE                    Logic, flops, clock gates, tree and hold buffers   Yes
CORE TIEHIGH, TIELOW    Tie cells                                          Yes
CORE SPACER             Fill and decap cells                               No
CORE WELLTAP            Tap cells                                          No
BLOCK                   The twelve macros                                  No
======================  =================================================  ========

Fill, decap and tap cells are all RVT, so leaving them out can only raise the
share. The final database holds 52,500 R, 19,690 L and 5,165 SL cells, so the
share is 6.7% (5.2% of the counted area), with 94,119 fill and decap cells,
5,691 taps and 12 macros left out. The placed database ``3_place.odb`` of the
same rebuild gave 7.4% (4,484 of 60,782).

The bad input is a copy of the final database in which every second R or L
cell is swapped to its SL twin (``checks/slvt_swap.tcl``). The check read
53.0% (40,988 of 77,355) and failed (exit 1).

4 Capacitance correlation
=========================

4.1 Method
----------

``checks/rc_correlation.py`` runs ``checks/net_caps.tcl`` twice, with the SS
Liberty loaded. The first run reads ``5_1_grt.odb``, sources the flow's layer
RC (``build/flow/tech/layer_rc.tcl``, which ``flow/tech/make_tech.tcl``
writes) and calls ``estimate_parasitics -global_routing``. The second reads
``6_final.odb``, extracts it with OpenRCX and the kit's
``rcx_patterns.rules``, writes the SPEF and reads it back. Each run writes the
wire capacitance of every signal net as the timer sees it, with coupling
capacitance folded to ground. The routed length of each net comes from
``report_wire_length -detailed_route``. Nets longer than 20 um routed are
compared, and a long net without an estimate would count as outside the
tolerance.

4.2 Result
----------

The limit is missed by far. Only 20.1% of the 6,961 nets over 20 um lie
within 10%. The estimate is low on most of them, with a median ratio of
estimate over extraction of 0.818, 4,995 nets below 0.90 and 566 above 1.10.
The 482 clock nets among them have a median of 0.93. The nets furthest off are
short port nets that the estimate puts 1.7 to 2 times above extraction, such
as ``paddr[4]`` (27.9 um, 3.82 fF estimated, 1.94 fF extracted).

The table below splits the compared nets by routed length.

==================  ======  ============  ==============
Routed length (um)  Nets    Median ratio  Within 10%
==================  ======  ============  ==============
20 to 50            4,399   0.807         17.7%
50 to 100           2,024   0.832         24.5%
100 to 200          529     0.839         23.1%
Over 200            9       0.905         44.4%
==================  ======  ============  ==============

Extraction gives a median of 0.177 fF for each routed micron, while the
estimate gives 0.146 fF for each routed micron, so the flow's layer
capacitance (0.127 to 0.157 fF/um) is about 18% below OpenRCX on these wires.
A single run with every layer capacitance scaled by 1.22 brought the median
ratio to 0.998, but only 49.1% of the nets within 10%. A scale factor alone
therefore cannot meet the target, because the spread between the global route
and the detailed route of each net is wider than the tolerance. The row stays
in ``signoff/pending``. The cause lies in the layer RC set-up of the flow and
in the global route, not in this check.

4.3 Bad input
-------------

The bad input scales every layer capacitance of the flow's file by 1.5. The
check read 20.6% and failed (exit 1). Since the check fails on the good input
too, the run with the scale of 1.22 serves as the evidence that the figure
follows the layer RC.

5 WNS correlation
=================

``checks/wns_correlation.py`` reads the setup WNS that each stage prints as
its last step, on the database that it writes: ``FLW-0965`` in
``4_1_cts.log``, after the tree has been balanced again on the trial global
route, on placement parasitics, and ``FLW-0980`` in ``5_1_grt.log``, after
repair, on global-route parasitics. Both are taken under the sign-off mode's
constraints, with ``scan_en`` and ``test_mode`` held at 0
(``flow/scripts/signoff_wns.tcl``), and the flow's constraints are read back
before the stage writes its database. The check reads only lines that say
``in mode func``. The hold lines ``FLW-0966`` and ``FLW-0981`` are kept for the
record. The
sign-off figure is ``setup_slack_func_CORNER_ns`` of ``report.json`` for the
slow corner, whose name must start with SS, WC or slow. The report must list
``6_final.odb`` among its inputs with the hash of the current file, so that a
stale report cannot pass. A missing line, figure or hash stops the check.

The figures of ``pass14`` and of its routed ECO ``eco-p14`` are listed
below (``runs/runs.rst``). The flow figures are those of ``pass14``'s logs,
which both share. Each sign-off figure is that of the sign-off run on the
block named, at func SS.

==========================================  ===========  ===========  ===================
Source                                      Setup WNS    Hold WNS     Gap to ``eco-p14``
==========================================  ===========  ===========  ===================
Post-CTS, end of the tree stage             -46.2 ps     -45.6 ps     -26.1 ps
Global route, end of the stage              -46.7 ps     -1.7 ps      -26.6 ps
Sign-off, ``pass14`` as routed (no ECO)     -31.9 ps
Sign-off, ``eco-p14``                       -20.1 ps
Sign-off, ``eco-p14b``                      -15.7 ps                  gaps -30.5 and -31.0 ps
==========================================  ===========  ===========  ===================

Against ``eco-p14`` both gaps exceed the limit of 25 ps, by 1.1 and 1.6
ps, and the check failed (``runs/checks/wns_correlation.txt``); the row
stands in ``signoff/pending``. The routed ECO gained 11.8 ps on the block
as routed, and both flow figures lie below the routed block's.

On the block as routed, before the ECO, the check passed with gaps of
-14.3 and -14.8 ps. The tree stage's own figure on the trial global route
before the new measurement, ``FLW-0993`` with ``scan_en`` free, read
-120.1 ps in the same log. On the placement estimate at the end of the tree
stage, 173 endpoints failed, every one of them on a path from the input
port ``m_axis_tready`` (a session of its own on ``4_1_cts.odb`` at SS):
the tree stage repairs setup before its balance on the trial global route,
and nothing repairs after it, so its last figure is that of a tree which
global routing then repairs.

This run confirmed the figure name ``setup_slack_func_SS_ns`` and the listing
of ``6_final.odb`` with its hash among the report's inputs, which the parser
had taken from ``signoff help timing`` and from the report of a ``--only
lock`` run. The test cases and their results are listed in section 7.

6 Figures for the record
========================

``checks/figures.py`` reads ``6_final.odb`` at the slow corner with the flow's
OpenRCX SPEF (``6_final.spef``) and the func constraints as sign-off reads
them, with propagated clocks. Utilization counts cells, taps and macros over
the core, and leaves out fill and decap. It agrees with the sign-off figure
``utilisation_pct`` of 57.93%. Insertion delay is the late rising
arrival at the register clock pins. The macros' clock pins join the tree about
20 ps ahead of the registers on purpose, so they are listed apart. The skew on
timed paths is that of ``report_clock_skew``, uncertainty and CRPR included.
The figures are listed below. They have no limit.

=====================================  ===============  =============
Figure                                 ``clk``          ``pclk``
=====================================  ===============  =============
Utilization of the 32,223 um2 core     57.9%
Registers                              11,082           227
Tree buffers and inverters             2,907            42
Insertion delay, min to max (ps)       378.2 to 526.2   137.8 to 143.6
Insertion delay, mean (ps)             446.6            140.0
Skew over the registers (ps)           148.0            5.9
Macro clock pins (ps)                  394.8 to 453.2
Setup skew on timed paths (ps)         326.6            44.3
Hold skew on timed paths (ps)          210.8            -47.3
=====================================  ===============  =============

The worst ``clk`` pair for both setup and hold ends at the clock pin of the
validator's clock gate (``u_validator.u_gate.u_icg/CLK``), which sits near the
root of the tree, and starts at ``u_compactor.front_enable``. It is the gating
check of ``front_enable``, not skew between two registers.

The figures script fails when a clock has no tree buffer or no register. On
the placed database ``3_place.odb``, which has no tree, it stopped with "no
clock tree on clk" (exit 2).

7 Bad inputs
============

``make check-own-bad`` runs the cases below. Each must end with the exit
status given and print the phrase given, and the target passes only if every
case does. The records of these runs go to ``build/own/bad/``, and the pending
list is left alone. The last run passed all eight cases.

======================  ================================================  ====  ======================
Case                    Input                                             Exit  Printed
======================  ================================================  ====  ======================
bad-four-state          Synthesized netlist, ``irq`` flop without reset   1     unknown: irq
bad-slvt-share          Final database, every second R or L cell to SL    1     53.0% ... SLVT
bad-rc-correlation      Layer capacitance 1.5 times the flow's            1     20.6% ... of OpenRCX
bad-wns-far             Sign-off report 35 and 40.5 ps from the flow      1     from sign-off
bad-wns-no-line         Global-route log without ``FLW-0980``             2     has no FLW-0980 line
bad-wns-no-timing       Report without a slow-corner func setup figure    2     slow-corner setup slack
good-wns-near           Report 12.5 and 18.0 ps from the flow             0     PASS
bad-figures             Placed database without a clock tree              2     no clock tree
======================  ================================================  ====  ======================

The WNS cases use the logs and reports in ``tests/cases/``. The case
``good-wns-near`` is the control that shows the parser can pass.

8 Open points
=============

* Both correlation targets are missed (sections 4.2 and 5), with one cause
  in the flow's layer capacitance. The checks themselves are complete.
* The hold lines of the flow are recorded but not compared, because the
  target names setup WNS only.
* The four-state simulation covers only the joint reset from power-up, with
  zero delay and the RVT models standing in for L and SL cells.
* The bad input of the capacitance check cannot show a pass turning into a
  fail while the good input also fails.
