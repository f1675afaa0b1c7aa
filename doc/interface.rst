.. ------------------------------------------------------------------
.. interface.rst  Ports and registers of the jsi block
.. ------------------------------------------------------------------

=================================
Outrigger-JSI Ports and Registers
=================================

1 Ports
=======

The block has six groups of ports. Every output is driven by a register, and
no path runs combinationally from an input port to an output port. The
document and tape formats that the streams carry are given in the
Outrigger-JSI Specification, sections 2 and 3.

1.1 Input stream
----------------

The input stream is an AXI4-Stream slave in the ``clk`` domain on the west
edge. Its ports are listed below.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``s_axis_tdata``   in   512    Word of text, byte ``i`` in bits ``8i+7:8i``
``s_axis_tkeep``   in   64     Bit ``i`` keeps byte ``i``
``s_axis_tlast``   in   1      Last beat of a document
``s_axis_tvalid``  in   1      A beat is offered
``s_axis_tready``  out  1      The block takes the beat
=================  ===  =====  ==============================================

1.2 Tape stream
---------------

The tape stream is an AXI4-Stream master in the ``clk`` domain on the east
edge, below the keep-out. Its ports are listed below.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``m_axis_tdata``   out  512    Sixteen lanes of one entry each, lane ``i`` in
                               bits ``32i+31:32i``
``m_axis_tkeep``   out  64     Bits ``4i+3:4i`` all set when lane ``i`` is
                               kept
``m_axis_tlast``   out  1      Last beat of a document
``m_axis_tvalid``  out  1      A beat is offered
``m_axis_tready``  in   1      The consumer takes the beat
=================  ===  =====  ==============================================

1.3 APB
-------

The APB4 slave runs in the ``pclk`` domain on the south edge. Its ports are
listed below.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``psel``       in   1      Select
``penable``    in   1      Access phase
``pwrite``     in   1      Write when 1, read when 0
``paddr``      in   12     Byte address
``pwdata``     in   32     Write data
``pstrb``      in   4      Byte lanes written
``prdata``     out  32     Read data
``pready``     out  1      Access ends
``pslverr``    out  1      Access refused
=============  ===  =====  ==================================================

1.4 Interrupt, clocks, resets and scan
--------------------------------------

The remaining ports are listed below. They are all on the south edge.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``irq``        out  1      Error interrupt, level, active high, ``pclk``
                           domain
``clk``        in   1      Core clock
``rst_n``      in   1      Core reset, active low, asynchronous
``pclk``       in   1      APB clock
``presetn``    in   1      APB reset, active low, asynchronous
``scan_en``    in   1      Scan shift enable, 0 in functional mode
``test_mode``  in   1      Test mode, 0 in functional mode
``scan_in``    in   16     Scan chain inputs, chain ``n`` on bit ``n``
``scan_out``   out  16     Scan chain outputs, chain ``n`` on bit ``n``
=============  ===  =====  ==================================================

``scan_out`` carries chain data only while ``scan_en`` is 1, and its value has
no meaning in functional mode. In the RTL, before the chains are stitched, it
is tied low.

2 Input stream
==============

``s_axis_tready`` is a register output and does not depend on
``s_axis_tvalid`` in the same cycle. While the throughput condition of the
specification, section 5.1, holds and ``m_axis_tready`` stays high,
``s_axis_tready`` stays high. It is the registered result of the input
buffer's room check (the specification, section 7), so it falls when the
buffer fills, which happens when the tape stream is held or words need extra
compactor passes.
The upstream may leave gaps between beats, inside a document as well as
between documents, and the block ignores the input ports in every cycle in
which ``s_axis_tvalid`` is low.

3 Tape stream
=============

The block offers a beat whenever a row is ready and sends one beat in each
cycle while ``m_axis_tready`` is high. While ``m_axis_tvalid`` is high and
``m_axis_tready`` low, the beat is held unchanged. ``m_axis_tdata``,
``m_axis_tkeep`` and ``m_axis_tlast`` have a defined value only while
``m_axis_tvalid`` is high. ``m_axis_tdata`` has no reset, while
``m_axis_tkeep`` and ``m_axis_tlast`` are cleared by a core reset. The
consumer may hold ``m_axis_tready`` low for any time, and the block then holds
its input once the tape buffer and input buffer have filled.

4 APB access
============

4.1 Transfers
-------------

Each access is a setup phase followed by an access phase. ``pready`` is a
register that is high only in the last cycle of an access phase, so in normal
operation an access has no wait state. ``prdata`` and ``pslverr`` are valid
while ``pready`` is high. A read returns the register's value at the edge that
ends the setup phase. A write takes effect at the edge that ends the access
phase. ``MAX_LENGTH`` takes each of its bytes 0 to 2 whose ``pstrb`` bit is
set and ignores byte 3. A write to ``CONTROL``, ``IRQ_ENABLE`` or
``IRQ_STATUS`` acts only when ``pstrb[0]`` is set. Reads ignore ``pstrb``.

The address is decoded on all 12 bits, so an access to any address other than
the eleven of section 6, unaligned addresses included, is refused. Bits that
a register does not define read 0, and writes to them are ignored.

4.2 Errors
----------

``pslverr`` is 1 for an access to an address outside the map of section 6 and
for a write to a read-only register, whatever its ``pstrb``. Such a write
changes nothing, and such a read returns 0. A read of ``CONTROL`` returns 0
without an error.

5 Interrupt
===========

``irq`` is a register that holds the AND of ``IRQ_STATUS.ERROR`` and
``IRQ_ENABLE.ERROR`` and is updated at the same ``pclk`` edge as those bits.
It stays high until software clears ``IRQ_STATUS.ERROR`` or
``IRQ_ENABLE.ERROR``.

6 Register map
==============

The registers are listed below by byte offset. All are 32 bits wide and in
the ``pclk`` domain.

======  ==================  ======  ==========  ==============================
Offset  Name                Access  Reset       Contents
======  ==================  ======  ==========  ==============================
0x000   ``ID``              RO      0x4A534901  Block identification
0x004   ``CONTROL``         WO      0x00000000  Clear of the first error
0x008   ``MAX_LENGTH``      RW      0x00FFFFFF  Maximum document length
0x00C   ``STATUS``          RO      0x00000000  Error and busy flags
0x010   ``ERROR_CODE``      RO      0x00000000  Code of the first error
0x014   ``ERROR_OFFSET``    RO      0x00000000  Offset of the first error
0x018   ``ERROR_DOCUMENT``  RO      0x00000000  Document of the first error
0x01C   ``DOCUMENT_COUNT``  RO      0x00000000  Documents completed
0x020   ``ERROR_COUNT``     RO      0x00000000  Documents with an error
0x024   ``IRQ_ENABLE``      RW      0x00000000  Interrupt enable
0x028   ``IRQ_STATUS``      RW1C    0x00000000  Interrupt status
======  ==================  ======  ==========  ==============================

Offsets 0x02C to 0xFFC are not mapped.

7 Register fields
=================

7.1 Fields
----------

The fields of each register are listed below. Bits that are not listed read
0.

==================  =====  ===================  =============================
Register            Bits   Field                Meaning
==================  =====  ===================  =============================
``ID``              31:0   ``ID``               The constant 0x4A534901
``CONTROL``         0      ``ERROR_CLEAR``      Write 1 to clear the first
                                                error. Reads 0.
``MAX_LENGTH``      23:0   ``MAX_LENGTH``       Maximum document length in
                                                bytes
``STATUS``          0      ``ERROR_VALID``      A first error is held
``STATUS``          1      ``CLEAR_BUSY``       A clear is in progress
``STATUS``          2      ``MAX_LENGTH_BUSY``  A length transfer is open or
                                                waiting
``STATUS``          3      ``CORE_RESET``       The core is seen in reset
``ERROR_CODE``      4:0    ``CODE``             Error code
``ERROR_OFFSET``    23:0   ``OFFSET``           Offset in the document
``ERROR_DOCUMENT``  31:0   ``DOCUMENT``         Documents completed before
                                                the one in error
``DOCUMENT_COUNT``  31:0   ``COUNT``            Documents completed
``ERROR_COUNT``     31:0   ``COUNT``            Documents that ended in error
``IRQ_ENABLE``      0      ``ERROR``            Enables the error interrupt
``IRQ_STATUS``      0      ``ERROR``            Set when ``ERROR_VALID``
                                                rises. Write 1 to clear.
==================  =====  ===================  =============================

7.2 Counts and first error
--------------------------

``DOCUMENT_COUNT``, ``ERROR_COUNT`` and the three ``ERROR_*`` registers show
the core's counters and first error as carried by the last snapshot (the
specification, section 10.2). A document is counted when it is completed,
whether it ended in error or not. Both counts start from 0 at a core reset and
wrap at 2^32. The first error is that of the first document completed in error
since the last clear, APB reset or core reset, with the exception after an APB
reset that the specification, section 9.3, describes. ``ERROR_DOCUMENT`` is
the number of documents completed before that document since the core reset,
so the first document after a reset is document 0. The registers of one
snapshot always agree with each other.

``ERROR_VALID`` is 1 when the last snapshot holds a first error and carries
the same clear tag as the APB side. While it is 0, the three ``ERROR_*``
registers read 0. ``CLEAR_BUSY`` is 1 from a clear until a snapshot with the
new tag arrives. ``IRQ_STATUS.ERROR`` is set at most one ``pclk`` cycle after
``ERROR_VALID`` rises.

7.3 Maximum length
------------------

A read of ``MAX_LENGTH`` returns the value last written, not the value that
the core holds. Every write starts a transfer to the core, whatever its
``pstrb``, or queues one while a transfer is open (the specification, section
10.4). ``MAX_LENGTH_BUSY`` is 1 while a transfer is open or waiting, and a
transfer waits while ``CORE_RESET`` is 1. Whenever ``MAX_LENGTH_BUSY`` reads
0, the core holds the value that ``MAX_LENGTH`` reads, except in the time
between the fall of ``rst_n`` and the rise of ``CORE_RESET``.

7.4 Core reset flag
-------------------

``CORE_RESET`` is 1 while the APB side sees the core's reset flag (the
specification, section 10.5). Every core reset sets it, however short, and it
falls once the core is out of reset and the flag has been acknowledged. The
specification, section 10.6, gives when it rises and falls.

8 Ports around a reset
======================

The behaviour of the handshake ports around each reset is listed below. Edges
are counted from the change of the reset pin. Where two edges are given, the
later one applies when the pin changes within the setup window of the first.

==================  ====================  ==================================
Event               Port                  Behaviour
==================  ====================  ==================================
``rst_n`` falls     ``s_axis_tready``,    Fall at ``clk`` edge 1 or 2. A
                    ``m_axis_tvalid``     transfer at that edge still takes
                                          place.
``rst_n`` low       ``s_axis_tready``,    Low
                    ``m_axis_tvalid``
``rst_n`` rises     ``s_axis_tready``     Rises no earlier than the first
                                          edge at which the whole core is
                                          out of reset, and no later than
                                          ``clk`` edge 6
``rst_n`` rises     ``m_axis_tvalid``     Low until the first beat of a new
                                          document
``rst_n`` any       APB ports, ``irq``    Unaffected
``presetn`` falls   ``pready``            Low from ``pclk`` edge 1 or 2. An
                                          access that completes at that
                                          edge is abandoned (below).
``presetn`` low     ``pready``            Low
``presetn`` falls   ``irq``               Low from ``pclk`` edge 5 at the
                                          latest
``presetn`` rises   ``pready``            An access whose setup phase ends
                                          at the first edge after the rise
                                          gets 3 wait states, or 4 when the
                                          first synchronizer flop goes
                                          metastable
``presetn`` any     Stream ports          Unaffected
==================  ====================  ==================================

The word transferred at the edge at which ``s_axis_tready`` falls is lost, as
the specification, section 9.2, describes. A beat offered in the first cycle
in which ``s_axis_tready`` is high after a core reset is accepted and starts a
new document. Tape beats transferred up to the edge at which
``m_axis_tvalid`` falls are complete and unchanged. Call the edge from which
``pready`` is low after ``presetn`` falls edge N (1 or 2 above). An APB access whose setup phase
ends before edge N is abandoned: it may still complete at edge N, but the
reset undoes a write, a read returns the value from before the reset, and the
access must be started again after the reset. An access whose setup phase
ends at edge N or later waits while the APB side is in reset and completes
after it, with the wait states given above when its setup phase ends at the
first edge after ``presetn`` rises. For a pulse shorter than one ``pclk``
cycle that edge is edge N, so the access at the release waits and acts after
the reset.

9 Requests that meet
====================

The outcome of every pair of requests that can meet on one register or
handshake is listed below. Where the table allows two outcomes, either is
correct. The lags are those of the specification, section 10.6.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A clear and the capture of a new first error in the same ``clk`` cycle
     - The clear is applied first and the new error is kept. It shows when
       ``CLEAR_BUSY`` falls.
   * - A clear and documents completing around it
     - A document whose last tape beat was transferred before the clear was
       written is cleared. A document whose first word is accepted after the
       write can be the first error after the clear. Documents in between may
       be either.
   * - A clear written while ``CLEAR_BUSY`` is 1
     - The write is ignored, without ``pslverr``.
   * - A clear written while ``ERROR_VALID`` is 0 and ``CLEAR_BUSY`` is 0
     - The clear runs as usual, and ``CLEAR_BUSY`` reads 1 until it ends.
   * - A write to ``CONTROL`` with bit 0 at 0 or ``pstrb[0]`` at 0
     - Nothing happens.
   * - A write to ``MAX_LENGTH`` while ``MAX_LENGTH_BUSY`` is 1
     - The register takes the value at once and reads return it. The open
       transfer ends with the value it carries, and a new transfer then sends
       the register. Of several writes during one transfer, only the last
       value is sent.
   * - A write to ``MAX_LENGTH`` with ``pstrb`` at 0
     - The register keeps its value, and a transfer of that value follows as
       after any other write.
   * - A write to ``MAX_LENGTH`` while a document streams
     - Each document keeps the value it started with. A document whose first
       word is accepted after ``MAX_LENGTH_BUSY`` reads 0 following the write
       uses the new value, and one whose tape ended before the write uses the
       old value. Documents in between may use either.
   * - A core reset while a snapshot is open
     - The APB registers show the last snapshot from before the reset until
       the first snapshot after it, never a mixture and never a cleared
       record.
   * - A core reset while a length transfer is open
     - The core uses 0xFFFFFF, or the value of the open transfer, until the
       register is sent again. ``MAX_LENGTH_BUSY`` stays 1, and the register
       is sent again once the core is out of reset.
   * - A core reset while a clear is open
     - The reset clears the core's first error in any case. ``CLEAR_BUSY``
       reads 0 by the first snapshot after the reset.
   * - An APB reset at any time
     - The counts read 0 until the first snapshot after the reset, and then
       show the core's counts, which the reset leaves alone. The core
       withdraws an open snapshot request and clears its first error as by a
       clear (the specification, section 9.3).
   * - An APB reset while a clear is open
     - The reset completes the clear in the core, and ``CLEAR_BUSY`` reads 0
       after the reset.
   * - An APB reset while a length transfer is open
     - The core keeps its old value or takes the one being sent. After the
       reset the register reads 0xFFFFFF, ``MAX_LENGTH_BUSY`` reads 1, and
       0xFFFFFF is sent.
   * - A write of 1 to ``IRQ_STATUS.ERROR`` in the ``pclk`` cycle in which
       ``ERROR_VALID`` rises
     - The bit stays set.
   * - A read in the ``pclk`` cycle in which a snapshot is captured
     - The read returns the value from before or after the capture. Two reads
       in a row can fall on either side of a capture.
   * - Both resets at once
     - Each domain has the outcome of its own reset. Until
       ``MAX_LENGTH_BUSY`` reads 0, the core may use 0xFFFFFF or the value
       that was being sent.
