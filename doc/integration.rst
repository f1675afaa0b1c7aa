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

2 Clocks
========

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
grow with its period. Both clocks must run while their resets are asserted
and after they are released, because every flop outside the reset
synchronizers is reset synchronously.

The port budgets of the specification, section 14, count from the mean clock
arrival at the block's port registers. The top's clock tree must therefore
reach the ``clk`` and ``pclk`` pins early by the insertion delay that the
block's Liberty view gives, so that its launch and capture registers line up
with those inside the block. Each input is budgeted with a ``BUFx2`` driver
and each output with a 4 fF load. A stronger load or a weaker driver at the
top needs the block's timing checked again.

3 Resets and restart
====================

3.1 Reset pins
--------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and
asynchronous, and a pulse of any length resets its whole domain. The two
domains need no order between their resets, and a chip reset asserts both.
In ``test_mode`` the reset synchronizers are bypassed and the pins reach the
resets directly.

3.2 Upstream after a core reset
-------------------------------

``s_axis_tready`` falls early in a core reset, and the word taken at the edge
at which it falls is lost together with every document whose tape has not
ended. The upstream must keep each document until the downstream has received
the tape beat with ``m_axis_tlast`` set for it, so that it can send again every
document that the reset cut. After ``s_axis_tready`` rises, the upstream must
start with the first beat of a document. A document that is resumed in the
middle is read as a new document and will usually end in error.

After a core reset the core applies the default maximum length until the APB
side has sent the register again. Where a smaller limit matters, the
upstream waits until ``STATUS.CORE_RESET`` and ``STATUS.MAX_LENGTH_BUSY`` both
read 0 before it sends.

3.3 Downstream after a core reset
---------------------------------

``m_axis_tvalid`` falls early in a core reset. Every beat received before it
fell is complete, but the document it belongs to may have no last beat. The
downstream must drop every document whose beat with ``m_axis_tlast`` set has
not arrived, and take the first beat after the reset as the start of a new
document.

3.4 APB reset
-------------

An APB reset never stops the streams. It returns ``MAX_LENGTH`` and
``IRQ_ENABLE`` to their reset values, so software must write them again before
it relies on them. The counts are kept in the core. For a short time after
``presetn`` rises the core still clears its first error, so an error of a
document that completes then is counted but usually not kept as the first
error (the specification, section 9.3). Traffic whose first error matters
should start a few ``pclk`` cycles after the reset, and the testbench waits 8
``pclk`` cycles. Software that needs a known first error writes a clear once
the reset has ended.

4 Scan
======

The scan ports are listed below. The chains are stitched in the layout flow.

==============  ===========================================================
Port            Use
==============  ===========================================================
``scan_en``     1 during shift. Tie to 0 for functional use.
``test_mode``   1 in test. It bypasses the reset synchronizers. Tie to 0
                for functional use.
``scan_in``     Chain inputs. Chains 0 to 14 are clocked by ``clk`` and
                chain 15 by ``pclk``.
``scan_out``    Chain outputs, valid only while ``scan_en`` is 1
==============  ===========================================================

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns,
and the two clocks may come from one source. ``rst_n`` and ``presetn`` must be
held high during shift. The data inverts at each flop of a chain, because the
ASAP7 scan flop has only an inverted output, so the test patterns must allow
for the length of each chain, which the layout flow's scan report gives. The
block is signed off in the ``func`` and ``shift`` modes only, and capture with
``test_mode`` at 1 is not timed as a mode of its own.

5 Supplies
==========

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9. Its
grid is an M8 and M9 mesh over M5 and M6 straps and M1 and M2 rails, and it
feeds the macros through their M4 supply pins. The top must connect to the M9
pins, because the block's drop is analysed with the supply fed there.

The static drop inside the block is held to the limit of the specification,
section 15, on each rail. This is the block's share of the chip's budget, and
the drop of the top's grid adds to it. The twelve macros alone draw 44 mW at
full rate (3 mW for each 128x64 register file and 5 mW for each 64x256 macro),
which is an estimate.

The north-east corner of the block holds the keep-out for the chip's thermal
and process monitor (the specification, section 12.2). The block places no
cells, pins or wires on M1 to M7 there, supply wires included.

6 Pins
======

The pins lie on the west, east and south edges as the specification, section
12.3, lists them, and the north edge has none. The input stream is on the
west edge and the tape stream on the east edge below the keep-out, both on
the horizontal layers (the tape pins on M4 and M6). The APB ports, ``irq``,
the clocks, the resets and the scan ports are on the south edge, on vertical
layers. The data pins on the west and east edges follow the lane order of the
datapath, with byte 0 and lane 0 at the south end. The upstream should
therefore sit to the west of the block and the downstream to the east, so
that the 512-bit buses need not cross it.

7 Macros
========

The block contains four ``fakeram7_64x256`` macros for the input buffer and
eight ``fakeregfile_128x64`` register files for the tape buffer. They are the
ASAP7 kit's placeholder memories, with an abstract LEF and a typical timing
view only. Every figure that rests on them (timing through the macros, macro
power and the drop it causes) is an estimate, and a chip that uses real
memories must replace them and sign the block off again. The kit has no
layout for either macro, so the block's GDS holds an empty cell in place of
each, and the chip's GDS needs the layouts of the real memories. The top
sees the macros only through the block's abstract and needs no other view of
them.
