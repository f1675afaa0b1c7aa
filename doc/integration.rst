.. ------------------------------------------------------------------
.. integration.rst  Integration notes for the jsi block
.. ------------------------------------------------------------------

================================
Outrigger-JSI Integration Notes
================================

1 Block
=======

Outrigger-JSI is delivered as one hardened level, ``jsi``, with two
asynchronous clock domains, one supply pair and twelve kit macros inside it.
The hand-off views are the GDS, the LEF abstract, a Liberty view for each
corner, the netlist, the SPEF and the SDC of each mode. The ports and
registers are specified in Outrigger-JSI Ports and Registers, and the design
in the Outrigger-JSI Specification.

The block is built with a ``TAPE_LANES`` of 12. It therefore takes one word in
every cycle only while each word holds at most 12 operators outside strings,
and a word of 13 to 16 operators takes two compactor passes, during which the
front holds (the specification, section 5.1). Upstream traffic that depends on
full rate should be checked against this condition.

Every layout figure below comes from the routed block of run ``pass2``
(``6_final.odb``, ``6_final.spef`` and ``6_final.sdc``), which is not signed
off, unless it is marked as ``pass1`` or ``pass3``. The clock figures of
section 4 and the first rows of the drop table come from run ``pass3``. Figures are to be updated from the
signed-off pass.

2 Pins
======

2.1 Signal pins
---------------

The pins lie on the west, east and south edges, and the north edge has none.
The input stream is on the west edge and the tape stream on the east edge
below the keep-out, both on M4 and M6. The APB ports, ``irq``, the clocks,
the resets and the scan ports are on M5 on the south edge. The data pins on
the west and east edges follow the lane order of the datapath, with byte 0
and lane 0 at the south end, so the upstream should sit to the west of the
block and the downstream to the east.

The table below gives each bus by edge, with the span of its pin centres
along the edge (y on the west and east edges, x on the south edge, from the
die origin) and the clock that its port budget uses. It is written by
``flow/scripts/pin_table.tcl`` (``make pin-table``) from the routed database
and SDC of run ``pass2``, and the position of every single pin is listed in
appendix A. That SDC is the flow's, which times ``scan_en`` as a ``clk``
input so that placement buffers it. In both sign-off modes ``scan_en`` is
static, 0 in ``func`` and 1 in ``shift``.

.. include:: integration_pins.inc
   :end-before: .. Supply pins

``scan_in[14:0]`` and ``scan_out[14:0]`` are timed on ``clk`` and bit 15 of
each on ``pclk``. ``scan_en`` and ``test_mode`` are held at 0 in functional
mode (section 6). The resets are asynchronous and bounded only to their own
reset synchronizers (section 5).

2.2 Keep-out
------------

The north-east corner of the block, from (180.934, 148.210) to (200.934,
168.210) um, is kept free for the chip's thermal and process monitor (the
specification, section 12.2). Inside it the block has no rows, cells or
pins, and a placement blockage and routing obstructions on M1 to M7 cover
it. The chip can therefore place the monitor there and route it on M1 to M7.
The block's M8 and M9 mesh does cross the corner (one strap of each net on
each layer and their M8 to M9 vias in ``pass1``), so the chip must not route
on M8 or M9 inside it. The supply pins are cut back to the edge of the
keep-out, and the highest east pin lies 2.1 um below it.

2.3 Supplies and grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9, as
listed below from the same database.

.. include:: integration_pins.inc
   :start-after: .. Supply pins

The top must connect to the M9 pins, because the block's drop is analysed
with the supply fed there. The grid of ``flow/scripts/pdn.tcl`` is given in
the table below. The M5 straps also pick up the macros' M4 supply pins, and
the thin M7 straps join M6 to M8.

=====  =================  ===========  ============  ===========  ===========
Layer  Use                Width (um)   Spacing (um)  Pitch (um)   Offset (um)
=====  =================  ===========  ============  ===========  ===========
M1     rails on the rows  0.018        n/a           0.54         0
M2     rails on the rows  0.018        n/a           0.54         0
M5     straps             0.120        0.072         5.4          0.300
M6     straps             0.288        0.096         5.4          0.513
M7     straps             0.544        0.544         21.6         2.0
M8     mesh               1.6          1.6           21.6         2.0
M9     mesh and pins      1.6          1.6           21.6         2.0
=====  =================  ===========  ============  ===========  ===========

3 Power and IR drop
===================

3.1 Drop budget
---------------

The static drop inside the block is held to 3% of the supply on each rail,
the limit of the specification, section 15. In a hierarchy the drops of the
levels add along the path from the chip's bumps to a cell, so the chip shares
its own limit out between the levels, and this 3% is the share of the block.
The drop of the top's grid down to the block's M9 pins must fit in what the
chip leaves after it.

The drop measured by the sign-off runs of ``pass2`` and ``pass3`` is within
the budget on both rails, as the table below shows, after the grid over the tape buffer
was strengthened (``runs/power_grid.rst``). It is an estimate, because it
rests on the macro power of section 3.2.

=====  ==========  =========  ==================================  ======
Rail   Drop        Budget     Worst place                         Run
=====  ==========  =========  ==================================  ======
VDD    2.04%       3%         hold buffers at (17.8, 113.1) um    pass3
       (14.3 mV)
VSS    2.04%       3%         hold buffers at (17.8, 58.9) um     pass3
       (14.3 mV)
VDD    1.49%       3%         tape buffer macro 4 (west column)   pass2
       (10.4 mV)
VSS    1.60%       3%         tape buffer macro 5 (east column)   pass2
       (11.2 mV)
VDD    3.34%       3%         tape buffer macro 5 (east column)   pass1
VSS    3.07%       3%         tape buffer macro 4 (west column)   pass1
=====  ==========  =========  ==================================  ======

3.2 Power at full rate
----------------------

The power is that of the sign-off run of ``pass1``, at the typical corner in
functional mode, with the SPEF of that run, ``clk`` at 909 ps and ``pclk`` at
10 ns. Its parts are listed below.

==============================  ==========  ============================
Part                            Power (mW)  Note
==============================  ==========  ============================
Macros                          104.9       estimate, see below
Sequential cells                14.1
Clock tree                      13.0
Combinational cells             11.0
Total                           143.0       internal 83.7, switching
                                            13.6, leakage 1.7
==============================  ==========  ============================

The macro power is an estimate. The macros have a typical timing and power
view only, from the kit's placeholder memories. The sign-off command adds
the figures of the specification, section 15 (3 mW for each 128x64 register
file and 5 mW for each 64x256 macro, 44 mW in all), to each macro on top of
its Liberty power, which is 60.9 mW for the twelve (6.0 mW for each register
file and 3.1 mW for each 64x256 macro). The block without that Liberty share
would draw about 82 mW. The drop of section 3.1 rests on the full 143 mW.

The activity comes from the bench's ``workload`` run, which the sign-off
command runs on the final netlist in Verilator. The run lasts 3,614 ns
(3,975 ``clk`` cycles, the first 134 ns in reset) and streams 254 documents
in 3,008 words, each accepted in the cycle it is offered. The bench writes no
file itself. The sign-off command counts every pin's transitions and high
time over the whole run and writes them to
``build/signoff/jsi/activity/activity.tcl``, one line a pin with the
transitions per second and the fraction of time high. Its power step sources
that file and sets each value with ``set_power_pin_activity`` or
``set_power_input_port_activity``, and 100% of the 260,795 pins were
annotated. ``signoff/jsi.toml`` has no ``[power]`` table, so the run named
``workload``, the first mode and the typical corner are taken. The input
offers a word in 75.7% of the run (the duty of ``s_axis_tvalid``), so a
stream that never pauses draws more in the datapath than this figure.
Glitches are not counted, because the simulation has no delays.

4 Clocks
========

4.1 Clocks and modes
--------------------

The clocks that the block needs are listed below.

=========  ==============================  ==================================
Clock      Functional mode                 Shift mode
=========  ==============================  ==================================
``clk``    1.1 GHz (909 ps)                10 ns
``pclk``   100 MHz, no phase relation to   10 ns
           ``clk``
=========  ==============================  ==================================

The block's timing already contains the clock uncertainty of the
specification, section 8. ``pclk`` must not run faster than 100 MHz. It may
run slower, and the crossing lags of the specification, section 10.6, then
grow with its period. ``clk`` must not run faster than 1.1 GHz, and at least
three ``clk`` periods must fit in one ``pclk`` period: the first length
transfer after an APB reset relies on the core dropping its acknowledge
within three ``clk`` cycles, inside the one ``pclk`` cycle that the APB reset
lasts at least. Both clocks must run while their resets are asserted
and after they are released, because every flop outside the reset
synchronizers is reset synchronously.

4.2 Insertion delay and skew
----------------------------

The insertion delay of each clock is listed below for each corner, from the
clock pin to the register clock pins, with the spread between the earliest
and the latest register. The macro column gives the range over the 20 macro
clock pins, and the lead is the registers' mean less the macros' mean.

.. include:: integration_clocks.inc

The figures were measured on the routed block of run ``pass3`` with the
OpenRCX SPEF of its sign-off run and its SDC, in one OpenROAD session for
each corner (``flow/scripts/clock_table.tcl``, ``make clock-table
INTEGRATION_RUN=pass3``). Each corner takes the kit's Liberty of that corner, and the
macros their typical view. The OCV derates are removed, and each arrival is
the mean of the early and late arrival of the rising edge.

The macro clock pins join the register tree after it is built, planned
about 20 ps ahead of the registers' mean (the specification, section 12.4),
to ease the hold of the macro inputs. In ``pass3`` they take taps only from
the tree builder's buffers, whose arrivals after balancing lie near the
mean, so the lead is 1.2 to 1.7 ps. The spread of ``clk`` (80.4 ps at SS,
against a target of 60 ps) comes from the gated subtrees of the tape
output columns (``runs/clock_tree.rst``). At the port registers the
sign-off run of ``pass3`` measured 44.0 ps from the mean at SS, 36.8 ps at
TT and 36.3 ps at FF, within the limit of 5% of the period (45.5 ps).
Run ``pass2`` measured 118.4 ps at SS.

4.3 Port budgets
----------------

The port budgets of ``flow/constraints/func.sdc`` are listed below. Each
counts from the mean clock arrival at the block's registers of its clock,
so the top's clock tree must reach the ``clk`` and ``pclk`` pins early by
the mean insertion delay of section 4.2, which the block's Liberty view
carries, for its launch and capture registers to line up with those inside
the block.

========================================  ========  ==========  ===========
Ports                                     Clock     Input (ps)  Output (ps)
========================================  ========  ==========  ===========
``s_axis_*``, ``m_axis_*``                ``clk``   410         365
``scan_in``, ``scan_out``, chains 0-14    ``clk``   410         365
APB ports, ``irq``                        ``pclk``  4,500       5,000
``scan_in[15]``, ``scan_out[15]``         ``pclk``  4,500       5,000
``rst_n``                                 none      909         n/a
``presetn``                               none      10,000      n/a
========================================  ========  ==========  ===========

The table gives the largest input and output delay, and the smallest is 0
on every port, with no hold check on the resets. The reset bounds are ``set_max_delay`` to
the reset synchronizer of their own domain, without clock latency. Each
input is budgeted with a ``BUFx2_ASAP7_75t_R`` driver and each output with a
4 fF load, and a stronger load or a weaker driver at the top needs the
block's timing checked again.

In shift mode every port takes 4 ns on each side against the clock of its
chain (``flow/constraints/shift.sdc``).

5 Resets
========

5.1 Reset pins
--------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and
asynchronous, and a pulse of any length resets its whole domain. The two
domains need no order between their resets, and a chip reset asserts both.
In ``test_mode`` the reset synchronizers are bypassed and the pins reach the
resets directly.

5.2 Core reset alone
--------------------

A core reset never stops the APB side, and the APB registers stay readable.
``s_axis_tready`` and ``m_axis_tvalid`` fall early in the reset and stay low
until the core is out of it, so no stream port takes a transfer while the
core is in reset.

The word taken at the edge at which ``s_axis_tready`` falls is lost together
with every document whose tape has not ended. The upstream must keep each
document until the downstream has received the tape beat with
``m_axis_tlast`` set for it, so that it can send again every document that
the reset cut. After ``s_axis_tready`` rises, the upstream must start with
the first beat of a document. A document that is resumed in the middle is
read as a new document and will usually end in error.

Every beat received before ``m_axis_tvalid`` fell is complete, but its
document may have no last beat. The downstream must drop every document
whose beat with ``m_axis_tlast`` set has not arrived, and take the first beat
after the reset as the start of a new document.

After a core reset the core applies the default maximum length until the APB
side has sent the register again. Where a smaller limit matters, the
upstream waits until ``STATUS.CORE_RESET`` and ``STATUS.MAX_LENGTH_BUSY`` both
read 0 before it sends.

5.3 APB reset alone
-------------------

An APB reset never stops the streams. ``pready`` stays low while the APB side
is in reset, so no APB transfer completes. An access that completes at the
first edge of the reset is abandoned, and one that starts during the reset
or at its release waits and acts after it (Outrigger-JSI Ports and
Registers, section 8). The reset returns ``MAX_LENGTH``
and ``IRQ_ENABLE`` to their reset values, so software must write them again
before it relies on them. The counts are kept in the core and read as 0
until the first snapshot after the reset.

For up to three ``pclk`` periods and three ``clk`` periods after ``presetn``
rises the core still clears its first error, so an error of a document that
completes then is counted but usually not kept as the first error (the
specification, section 9.3). Traffic whose
first error matters should start a few ``pclk`` cycles after the reset, and
the testbench waits 8 ``pclk`` cycles. Software that needs a known first
error writes a clear once the reset has ended.

6 Scan
======

The block has full scan in 16 chains, stitched in the layout flow. Their
ports are listed below.

==============  ===========================================================
Port            Use
==============  ===========================================================
``scan_en``     1 during shift. Tie to 0 for functional use.
``test_mode``   1 in test. It bypasses the reset synchronizers. Tie to 0
                for functional use.
``scan_in``     Chain inputs, bit ``n`` for chain ``n``
``scan_out``    Chain outputs, valid only while ``scan_en`` is 1
==============  ===========================================================

The chains of run ``pass2`` are listed below from the chain list that the
flow writes (``scan_chains.tsv`` beside the results). No chain changes clock.
Each chain is cut again after the clock tree along its leaves, so the
members of a chain change with every layout.

===================================  =========  =======  ================
Chains                               Clock      Flops    Output
===================================  =========  =======  ================
0, 3, 6, 9, 12                       ``clk``    738      not inverted
1, 2, 4, 5, 7, 8, 10, 11, 13, 14     ``clk``    739      inverted
15                                   ``pclk``   225      inverted
===================================  =========  =======  ================

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and the two
clocks may come from one source. ``rst_n`` and ``presetn`` must be held high
during shift. The data inverts at each flop of a chain, because the ASAP7 scan
flop has only an inverted output, so the test patterns must allow for the
polarity above. The block is signed off in the ``func`` and ``shift`` modes
only, and capture with ``test_mode`` at 1 is not timed as a mode of its own.

Every scan flop is in a chain, the port reset and logic reset flops of both
domains included, so no flop toggles outside a chain while shifting. The two
flops of each reset synchronizer have an asynchronous clear and are not scan
flops. ``scan_en`` reaches its 11,366 pins through a buffer tree that
placement builds (518 buffers, eight levels, at most 33 pins on a net in
``pass2``), and each ``scan_out`` is driven by a buffer beside its pin.

7 Macros
========

The block contains four ``fakeram7_64x256`` macros for the input buffer and
eight ``fakeregfile_128x64`` register files for the tape buffer. They are the
ASAP7 kit's placeholder memories, with an abstract LEF and a typical view
only. Every figure that rests on them (timing through the macros, macro power
and the drop it causes) is an estimate, and a chip that uses real memories
must replace them and sign the block off again. The kit has no layout for
either macro, so the block's GDS holds an empty cell in place of each, and
the chip's GDS needs the layouts of the real memories. The top sees the
macros only through the block's abstract and needs no other view of them.

Appendix A Pin list
===================

Every signal pin of run ``pass2`` is listed below in order along each edge,
west from south to north, south from west to east and east from south to
north, with the centre of its pin shape. The list is written with the table
of section 2.1.

.. csv-table::
   :file: integration_pins.csv
   :header-rows: 1
   :widths: 30 12 10 8 12 12 16
