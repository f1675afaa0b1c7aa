.. ------------------------------------------------------------------
.. spec.rst  Specification of the jsi structural indexer
.. ------------------------------------------------------------------

===========================
Outrigger-JSI Specification
===========================

1 Design
========

Outrigger-JSI is the structural indexer of one parse engine. It reads JSON
text as 64-byte words from a 512-bit AXI4-Stream input, one document per
packet, and writes a tape of 32-bit entries to a 512-bit AXI4-Stream output.
The tape holds one entry for each operator (``{ } [ ] : ,``) that lies outside
a string, giving the operator and its byte offset in the document. Quotes and
scalar values get no entry, because the next stage of the engine finds each
value after the operator in front of it. On the way the block checks UTF-8,
escape sequences, control characters and bracket nesting. The first error of
a document ends its tape with an error entry, and the first error since
software last cleared it is also shown in the APB registers.

The block is one flat level with the top module ``jsi``, built on the ASAP7
PDK. The datapath runs on the core clock ``clk`` at 1.1 GHz and the APB
registers on ``pclk`` at 100 MHz, asynchronous to it. Events are counted and
the first error is captured in the core, because a document can end in every
core cycle, and the core copies them to the APB side as a repeated snapshot.

At full rate the block takes one word in every cycle and writes one tape beat
of up to 16 entries in every cycle. The front of the pipeline (input stage,
input buffer, classifier, escape unit and validator) turns each word into a
mask of operators with the document's first error beside it. The back
(compactor, depth stack, tape packer, tape buffer and tape output) turns the
mask into entries, checks bracket nesting and packs the entries into beats.
The front holds on its clock gates whenever the back cannot take a word.

The RTL was frozen at commit c4ea246. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the change
names it. The changes after freeze are listed below.

===================  ==================================================  ===========================
Module               Change                                              Reason
===================  ==================================================  ===========================
``jsi_depth_stack``  ``out_valid`` formed from the stage 1 registers,    worst setup path of run
                     a logically equivalent form (``runs/clock_gates``)  ``pass3``, to the enable of
                                                                         ``u_stage2_gate``
===================  ==================================================  ===========================

2 Document format
=================

2.1 Words and documents
-----------------------

Byte ``i`` of an input word is ``s_axis_tdata[8i+7:8i]``, and
``s_axis_tkeep[i]`` keeps it. A document is made of the kept bytes of the
beats from the first beat after a beat with ``s_axis_tlast`` set, or after a
core reset, up to and including the next beat with ``s_axis_tlast`` set.
Offsets count from 0 at the first byte of the document.

The keep bits of a beat must be contiguous from byte 0. A beat without
``s_axis_tlast`` must keep all 64 bytes, while a last beat may keep from 0 to
64 bytes, so that an empty last beat ends a document without adding a byte. A
beat that breaks either rule gives a FORMAT error at the offset of its byte 0,
and none of its bytes are checked.

2.2 Checks of each byte
-----------------------

Each document is checked byte by byte. The state below starts empty at the
first byte of every document:

* the offset of the byte,
* whether the byte lies inside a string,
* the escape state (none, after a backslash, or inside ``\uXXXX`` with 1 to 4
  hex digits still to come),
* the UTF-8 state (the continuation bytes still expected and the range
  allowed for the next one),
* the depth stack of 64 one-bit levels (0 for an object, 1 for an array),
* the maximum length that applies to the document (section 2.4).

For each byte ``b`` at offset ``o`` the steps below are taken in order while
the document has no error. The first step that gives an error ends the checks
of the document. Byte values are given in hex.

1. If ``o`` equals the maximum length, the byte gives LENGTH.
2. UTF-8 is checked on every byte, inside and outside strings. While a
   continuation byte is expected, ``b`` must lie in 80 to BF, except that the
   first continuation after E0 must lie in A0 to BF, after ED in 80 to 9F,
   after F0 in 90 to BF and after F4 in 80 to 8F. A byte outside its range
   gives UTF8, and a valid continuation byte is not checked further. While no
   continuation is expected, a byte below 80 is ASCII, C2 to DF expect one
   continuation byte, E0 to EF two, and F0 to F4 three. The bytes 80 to C1 and
   F5 to FF give UTF8.
3. Inside a string with an escape open, the escape is checked before anything
   else. After a backslash, one of ``" \ / b f n r t`` closes the escape and
   ``u`` expects four hex digits. Every other byte gives ESCAPE, control bytes
   and UTF-8 lead bytes included. Each of the four bytes after ``\u`` must be
   one of 0 to 9, ``a`` to ``f`` or ``A`` to ``F``, or it gives UNICODE.
4. Otherwise inside a string, a byte below 20 gives CONTROL_IN_STRING. A quote
   closes the string, a backslash opens an escape, and any other byte is
   string content.
5. Outside a string, a quote opens a string and a backslash gives
   BACKSLASH_OUTSIDE. A byte below 20 other than tab (09), line feed (0A) and
   carriage return (0D) gives CONTROL_OUTSIDE, and this includes the zero
   byte. ``{`` and ``[`` give DEPTH_OVERFLOW when the depth is already 64, and
   otherwise push their kind and give an entry. ``}`` and ``]`` give
   UNDERFLOW at depth 0 and MISMATCH when the top of the stack is of the other
   kind, and otherwise pop the stack and give an entry. ``:`` and ``,`` give
   an entry. Every other byte outside a string (scalars, whitespace and
   non-ASCII bytes) gives nothing.

2.3 End of a document
---------------------

When a document of length ``L`` ends without an error, the first of these
conditions that holds gives an error at offset ``L``: a UTF-8 continuation
still expected (UTF8_TRUNCATED), an escape still open inside a string
(OPEN_ESCAPE), a string still open (OPEN_STRING), and a depth above 0
(OPEN_BRACKETS).

After the first error the rest of the document is read and dropped. The error
entry is therefore the last entry of its document, and a document reports at
most one error.

2.4 Maximum length
------------------

The MAX_LENGTH register limits the length of a document to a value from 0 to
0xFFFFFF bytes, and its reset value is 0xFFFFFF. A longer document gets
LENGTH at the offset equal to the limit, so offsets never wrap. The core takes
the value that applies to a document when the document's first word reaches
the validator and keeps it to the document's end. Section 10.4 describes how
a new value reaches the core.

3 Tape format
=============

3.1 Entries
-----------

An entry has 32 bits. Bits 31:8 hold the offset of the byte in its document
and bits 7:0 hold the operator byte or, in the error entry, the error code of
section 4. The rules of section 2 make every entry non-zero. An error entry
never equals an operator entry, because the error codes lie between 0x01 and
0x1F while the operators are printable characters.

3.2 Beats
---------

A tape beat has 16 lanes. Lane ``i`` is ``m_axis_tdata[32i+31:32i]``, and the
four bits ``m_axis_tkeep[4i+3:4i]`` are all set when lane ``i`` is kept and
all clear when it is not. The split of a document's entries into beats is
free within these rules:

* A beat holds entries of one document only, in order, in lanes 0 to n-1.
  Lanes that are not kept are all zero, and kept lanes are never zero.
* Exactly one beat of each document has ``m_axis_tlast`` set, and it is the
  document's last beat. It holds 0 to 16 entries, and 0 when the document has
  no entries.
* Every other beat holds 1 to 16 entries. Beats of fewer than 16 entries
  before the last one appear when the packer closes a row on its timeout
  (section 6.4).
* The kept lanes of a document's beats, taken in order, are exactly the
  entries that section 2 gives for the document.

4 Error codes
=============

The error codes and the offsets that they report are listed below. Code 0
means that there is no error, and the codes 0x10 to 0x1F are not used.

====  =================  ==============================  =====================
Code  Name               Cause                           Offset reported
====  =================  ==============================  =====================
0x01  FORMAT             Keep bits break the rule of     Byte 0 of the beat
                         section 2.1
0x02  LENGTH             Document longer than            The maximum length
                         MAX_LENGTH
0x03  UTF8               Invalid UTF-8 byte              The byte
0x04  UTF8_TRUNCATED     Document ends inside a UTF-8    Document length
                         sequence
0x05  CONTROL_IN_STRING  Byte below 0x20 in a string     The byte
0x06  CONTROL_OUTSIDE    Control or zero byte outside a  The byte
                         string
0x07  ESCAPE             Invalid byte after a backslash  The byte
0x08  UNICODE            Non-hex digit in ``\uXXXX``     The byte
0x09  BACKSLASH_OUTSIDE  Backslash outside a string      The byte
0x0A  MISMATCH           Closing bracket of the other    The bracket
                         kind
0x0B  UNDERFLOW          Closing bracket at depth 0      The bracket
0x0C  DEPTH_OVERFLOW     Opening bracket at depth 64     The bracket
0x0D  OPEN_ESCAPE        Document ends inside an escape  Document length
0x0E  OPEN_STRING        Document ends inside a string   Document length
0x0F  OPEN_BRACKETS      Document ends with open         Document length
                         brackets
====  =================  ==============================  =====================

A document reports its error at the lowest offset, because the first error
ends the checks. Within one byte the order of the steps in section 2.2
decides. FORMAT is found before any byte of its beat is checked, so it comes
before every other error of that beat. The errors at the document end are
looked for only when no byte gave an error, in the order of section 2.3.

5 Throughput and latency
========================

5.1 Throughput condition
------------------------

The block accepts one word in every cycle, with ``s_axis_tready`` held high
under a continuous ``s_axis_tvalid`` and ``m_axis_tready`` always high, while
both of these hold:

* no word holds more than ``min(TAPE_LANES, 16)`` operators outside strings,
  counted up to the document's first error, except that ``MISMATCH``,
  ``UNDERFLOW`` and ``DEPTH_OVERFLOW`` do not end the count, because the depth
  stack finds them after the compactor; this is 12 operators at the
  ``TAPE_LANES`` of 12 that the block is built with (section 6.5),
* no document has more entries, its error entry included, than 16 times its
  number of words.

A word with ``n`` operators takes ``ceil(n / TAPE_LANES)`` passes of the
compactor, and the front holds while the extra passes run. A word of 13 to 16
operators therefore takes two passes.

5.2 Latency
-----------

Latency is counted from the ``clk`` edge that accepts a word (edge 0) to the
edge that transfers the tape beat holding the last entry of that word. The error
entry found at the document end belongs to the document's last word. With
``m_axis_tready`` always high and the throughput condition met, the stage
budget of section 6.2 bounds the latency at 19 cycles, within the limit that
section 5.3 gives.

5.3 Bench figures
-----------------

The testbench reports the two figures below. The sign-off configuration holds
them to the limits in the last column.

=================  =======================================  ============
Figure             Definition                               Limit
=================  =======================================  ============
accept_rate_pct    100 times the accepted words divided by  At least 100
                   (last - first + 1), where first and
                   last are the cycles of the first and
                   the last accepted word. It is printed
                   by the workload run.
latency_cycles     The largest latency of section 5.2 in    At most 20
                   the run. It is printed only by runs in
                   which ``m_axis_tready`` is always high
                   and every word meets the throughput
                   condition.
=================  =======================================  ============

The workload run holds ``s_axis_tvalid`` and ``m_axis_tready`` high and sends
ordinary JSON (records, arrays, long strings and some documents with errors)
in which every word meets the throughput condition.

6 Units and pipeline
====================

6.1 Units
---------

The units are listed below in the order of the data flow. Each is one module
in its own file.

==============  =====================  ==========================================
Unit            Module                 Function
==============  =====================  ==========================================
Input stage     ``jsi_input_stage``    Registers the beat next to the west pins,
                                       checks the keep bits and drives
                                       ``s_axis_tready``
Input buffer    ``jsi_input_buffer``   128-word FIFO on four 64x256 macros
                                       (``jsi_input_ram``) with head and tail
                                       read registers, and with the last flag,
                                       byte count and format flag of each word
                                       in flops
Classifier      ``jsi_classifier``     Class bits of each of the 64 bytes
Escape unit     ``jsi_escape``         Odd backslash runs and the in-string
                                       mask, with both carries kept from word
                                       to word
Validator       ``jsi_validator``      UTF-8, escape, control byte, length and
                                       format checks, and the operator mask cut
                                       at the first error
Compactor       ``jsi_compactor``      Rank of each operator by prefix popcount
                                       and ``TAPE_LANES`` output slots, one pass
                                       per ``TAPE_LANES`` operators
Depth stack     ``jsi_depth_stack``    Bracket checks of all slots and the stack
                                       update, and one more slot for the error
                                       entry
Tape packer     ``jsi_tape_packer``    Staging rows of 16 entries, row close and
                                       the document events
Tape buffer     ``jsi_tape_buffer``    128-row FIFO on eight 128x64 register
                                       files (``jsi_tape_ram``), with a bypass
                                       to the output register
Tape output     ``jsi_tape_output``    Output register next to the east pins
Status          ``jsi_status``         Counters, first error, snapshot source
                                       and the receivers of the clear and of
                                       MAX_LENGTH, in ``clk``
Registers       ``jsi_registers``      APB registers and the snapshot receiver,
                                       in ``pclk``
==============  =====================  ==========================================

The wrappers ``jsi_sync`` (two-flop synchronizer), ``jsi_reset_sync`` (reset
synchronizer) and ``jsi_clock_gate`` (kit clock gate) hold every synchronizer
and clock gate of the design.

``jsi_late_select`` is a two-way choice that synthesis maps on its own. The
tape packer, tape buffer and tape output form each next state that follows
``m_axis_tready`` for both of its values and choose with it there, so that
the port's late arrival meets only the choice and its fanout.

The validator passes each word to the back with its operator mask, the
document offset of its byte 0, its last flag, and the document's first error
found by the front as a code and a position from 0 to 64 within the word.
Position 64 places an error found at the end of a document just past the
last byte of a full word.

6.2 Stage budget
----------------

The table gives, for a word accepted at edge 0 at full rate with the tape
stream ready, the edge by which each unit has loaded its output registers.
The budget binds at two points. The front must load the validator output
registers by edge 9, and the back must transfer the tape beat by edge 19. The
RTL column gives the edges of the RTL as built, measured in simulation.

===================  ======  ========
Unit                 Budget  RTL
===================  ======  ========
Input stage          1       0
Input buffer         5       3
Classifier           6       4
Escape unit          7       6
Validator            9       8
Compactor            12      11
Depth stack          13      13
Tape packer          15      14
Tape buffer          17      Bypassed
Tape output          18      15 to 17
Tape beat transfer   19      16 to 18
===================  ======  ========

The input register loads at the edge that accepts the word. The input buffer
writes the word into its macros at edge 1 and reads it at edge 2, and its head
register holds it from edge 3. The escape unit and the validator have two
stages each, and the back takes the word at edge 9. The three stages of the
compactor rank the operators within each group of eight bytes, add the group
offsets, which repeats once for every further ``TAPE_LANES`` operators, and
select the byte of each rank. The two stages of the depth stack form the
level sums and then make the bracket checks and update the stack. The packer
appends the entries to its staging at edge 14.

A full row, or the last row of a document, goes from the staging straight to
the output register at edge 15, because the tape buffer is empty at full rate
and is bypassed. A partial row waits for its timeout (section 6.4) and reaches
the output register at edge 16, or at edge 17 when a closed row is ahead of
it. The largest back latency measured is 9 cycles, from the back taking a
word at edge 9 to the transfer at edge 18, and the workload run of section
5.3 reported ``latency_cycles`` of 18.

6.3 Loops and holds
-------------------

Two loops carry state from word to word and must close in one cycle. The
escape unit computes its masks and the quote parity for both values of the
incoming backslash carry, and the registered carries only select between
them. The in-string mask for all 64 lanes is formed from the registered carry
in the following stage, so the fan-out is outside the loop. The depth stack's
loop is its base depth and the one-bit stack update in its second stage,
after the level sums of its first.

The back drives ``front_enable`` from a register. The compactor has a
two-entry input, its first stage and one skid register, and ``front_enable``
is loaded with the condition that the skid register will be empty after the
edge. At every edge at which ``front_enable`` is 1 the front advances one step
and the back takes the presented word, into the skid register when the first
stage is held. At every edge at which it is 0, each front stage from the
buffer read onwards holds on its clock gate, the escape and string carries
included. The input stage and the write side of the input buffer keep
accepting while the buffer has room (section 7). ``front_enable`` resets to 0
and rises in the cycle after ``core_reset`` is released.

Every hold in the back reaches ``front_enable`` through the skid register. The
first stage of the compactor holds while the second runs extra passes, and
each stage of the back holds while the stage after it cannot take its output.
``front_enable`` does not predict the space in the tape buffer. While the tape
buffer is full the staging keeps its rows and takes a pass only when it has
room for it, the hold passes back stage by stage to the skid register, and no
row is lost.

6.4 Staging and row close
-------------------------

The packer appends up to ``TAPE_LANES`` + 1 entries in each pass to its
staging rows. A row closes as soon as it is full, and one closed row leaves
the staging in each cycle. It goes into the tape buffer or, while the tape
buffer is empty and the output register can take a beat, straight into the
output register. At the end of a document the packer closes the last row with
the last flag, and a document with no entries gives an empty last row.

Before the document end a partial row closes on its timeout, at the earliest
at the edge after the one that opened it. It closes only while no closed row
waits ahead of it in the staging, the tape buffer is empty and the output
register can take the row.

The staging has ``ceil((TAPE_LANES + 16) / 16) + 1`` rows, which is three rows
at a ``TAPE_LANES`` of 12 and also of 16. The packer takes a pass only when
its entries fit in the rows that remain after the row leaving at the same
edge, and the passes behind it wait in the depth stack and the compactor. The
row above ``ceil((TAPE_LANES + 16) / 16)`` is needed because the last word of a
document can close a full row and the last row in the same cycle, as in
documents of three words holding ``TAPE_LANES``, ``TAPE_LANES`` - 1 and
``TAPE_LANES`` operators. The budget of section 6.2 allows each row one cycle
of waiting in the staging, which covers both the row timeout and a last row
held behind a full one.

The packer marks each completed document with registered pulses in the cycle
after the document's last row leaves the staging (section 10.2).

6.5 Sizing parameter
--------------------

``TAPE_LANES`` is a parameter of the top with a legal range of 12 to 24. The
RTL's default is 12, and the block is built with it. The compactor's select
network and the packer's append network grow with ``TAPE_LANES``, so it sets
most of the block's size. It was set to the value in range whose forecast of
placed cells came nearest the statement of work's figure of about 50,000, with
hold and clock tree cells allowed for.

The trial figures are listed below. The synthesized counts are measured by
ORFS synthesis at the slow corner, and the placed count by placing the
netlist at 16. The forecasts add an allowance for tree and hold cells and are
estimates. A dash marks a figure that the trial runs did not produce, and
the full record is the sizing record among the run records.

==========================  ==============  =============================
Figure                      12              16
==========================  ==============  =============================
Synthesized cells           59,404          65,406
Placed standard cells       \-              67,217, plus 5,740 tap cells
Placed cells, forecast      About 64,500    About 70,700
==========================  ==============  =============================

The forecast grows further at 24, so 12 is the value in range nearest the
figure. The throughput condition follows ``TAPE_LANES`` up to the 16 entries
that a tape beat can carry (section 5.1).

The figure of about 50,000 placed cells was an estimate made before the RTL
existed. At 12 lanes the frozen RTL synthesizes to 61,711 standard cells
(run ``pass1``), so the function alone lies above it, and the planned size is
corrected to about 66,000 placed standard cells, and to about 67,300 with the
spare cells of section 12.5. Tap and fill cells are not counted. The block
is neither padded nor cut in function to meet either figure. The corrected
size is derived in the table below from the routed block of run ``pass1``,
with the hold buffers taken at the count that the macro inputs and a
balanced clock tree need, and the spares at the count that their plan
gives.

=========================================================  ===========
Cells                                                      Count
=========================================================  ===========
Synthesized cells left after buffer removal and sizing     56,071
Repair buffers of placement and timing repair              4,497
Tie cells                                                  544
Clock tree cells                                           2,949
Hold buffers, allowance                                    about 2,000
Spare cells (section 12.5)                                 1,251
Planned placed standard cells                              about 67,300
=========================================================  ===========

The allowance is an estimate. It covers the 468 hold buffers of the macro
inputs in ``pass1`` and about 1,500 functional hold buffers, which assumes
that a clock tree balancing the gated and free register groups removes more
than half of the 3,852 in ``pass1``. Hold buffers on the scan shift paths
are not allowed for. Ordering each chain along the clock tree's leaves cut
the hold cells that repair added on the tree of ``pass1`` from 7,992 to
3,397, so this part of the plan is not met yet (section 11).

7 Memories
==========

The twelve macros are kit macros, each kind behind one wrapper module. They
are listed below.

============  ======================  =====  ============  =====================
Buffer        Macro                   Count  Size (um)     Organization
============  ======================  =====  ============  =====================
Input buffer  ``fakeram7_64x256``     4      33.25 x 46.8  64 addresses of two
                                                           words. Macros 0 and 1
                                                           hold the low and high
                                                           half of the even word,
                                                           macros 2 and 3 those
                                                           of the odd word.
Tape buffer   ``fakeregfile_128x64``  8      8.36 x 33.6   128 rows of 16
                                                           entries. Macro ``m``
                                                           holds entries ``2m``
                                                           and ``2m+1`` of each
                                                           row.
============  ======================  =====  ============  =====================

The 64x256 macro has one port. Macros 0 and 1 form the even bank and macros
2 and 3 the odd bank, and in each cycle the input buffer can write one word to
one bank and read one word from the other, which sustains one word per cycle
each way. When a write and a read want the same bank, the write wins and the
read waits a cycle. This can only happen after ``front_enable`` was low. Two
registers after the macros, the head and the tail, hold the read data. A read
that has been issued is captured at the next edge even while ``front_enable``
is 0, because a write to the same bank at that edge would replace the macro's
output.

``s_axis_tready`` is the registered result of a room check. It admits a word
while the words stored in the macros plus the word arriving from the input
register come to at most 126.

The register files have one write and one read port, and a row is never read
in the cycle in which it is written.

The project's behavioural models have the ports of the kit's LEF files,
because the kit ships an empty stub for the 64x256 macro and a model with the
wrong ports for the register file. Both models read synchronously and hold
their output until the next read. A write leaves the output unchanged, and
the register file writes only the bits whose ``wmask_in`` bit is set.

The macros have only a typical timing view, with a clock-to-output time of
218 ps and setup and hold times of 50 ps. They are timed with a derate of
10%. Every figure that rests on these abstract views (timing through the
macros, macro power and the drop that it causes) is an estimate.

8 Clocks and modes
==================

The clocks of each mode are listed below. The SDC clock names equal the port
names.

=========  ================  ========================  ====================
Mode       ``clk``           ``pclk``                  Held by case analysis
=========  ================  ========================  ====================
``func``   909 ps (1.1 GHz)  10 ns, asynchronous to    ``scan_en`` = 0,
                             ``clk``                   ``test_mode`` = 0
``shift``  10 ns             10 ns                     ``scan_en`` = 1,
                                                       ``test_mode`` = 1
=========  ================  ========================  ====================

The uncertainty is 27 ps for setup and 8 ps for hold on every clock in both
modes. ``func`` is the main mode. Every clock gate is an ICG cell of the kit
inside ``jsi_clock_gate``, with its test enable driven by ``scan_en``.

8.1 Clock tree
--------------

The ``clk`` tree reaches about 11,100 register clock pins and 20 macro
clock pins on a core of 197 x 164 um, from the port in the middle of the
south edge. It is one tree for every register, free-running and gated
alike: the clock gates are taken off the clock net before the tree is
built and copied after it. Its insertion delay at SS follows from the
sink count and the delay of one stage, as the table below derives it for
the SLVT cells that the tree is built from. Stage delays are those
measured at SS on the routed block of run ``pass12``, about 25 ps for a
buffer stage (the run record of the clock tree among the run records,
section 11).

==============================================  =========  ==============
Part                                            Stages     Delay (ps)
==============================================  =========  ==============
Port, driven by ``BUFx2``, into the root        1          60 to 90
Root and levels of fanout 8 to 12               6          150 to 180
Leaf buffer, 5 to 15 registers or gate copies   1          25 to 35
Gate copy ``ICGx8DC``, gated registers only     0 to 1     0 to 25
Balancing buffers on early leaves               0 to 2     0 to 40
Wires                                                      20 to 40
Sum                                             8 to 11    255 to 410
==============================================  =========  ==============

One SLVT buffer stage (``BUFx12``) takes 32 ps at 20 fF and 40 ps at
40 fF in the kit's Liberty with a 30 ps input slew, and the LVT one about
20% more. With the 5% early and late derates of section 14, a pair of
registers pays 5% of the delay of each branch below the point that the
two share, on setup and on hold alike. For a pair that shares only the
root, at 350 ps of insertion this is about 0.05 x 2 x 280 = 28 ps, and at
the 513 ps of run ``pass3`` about 43 ps. Registers on one leaf share all
but the last stage and pay about 3 ps.

The registers of each clock gate are grouped by place, at most 16 within
25 um (half perimeter), and each group gets a copy of the gate at its
centre, fed from the leaf net that clocks most of the group. A gated
register therefore lies one stage below a free one, and its gate's enable
loses one stage of insertion delay. Leaf buffers left without a register
and the tree builder's dummy loads are removed.

The tree is balanced on the estimate of a global route of the whole block,
made at the end of the tree stage, because the placement estimate placed
the register arrivals of run ``pass12`` up to 54 ps away from sign-off.
Tree buffers on nets that span more than 30 um take the strongest clock
buffer, and every leaf more than 35 ps below the arrival under which 99%
of the registers lie is raised by buffers. The macros join the
free-running tree about 20 ps ahead of the register mean (section 12.4),
at taps chosen on the same estimate. Hold is repaired once, at global
routing, with the kit's delay cell ``HB4xp67``, which gives about 2.6
times the delay of a ``BUFx2`` at FF.

9 Resets
========

9.1 Reset structure
-------------------

Each domain has its own reset pin, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``, both active low. The pin is asserted asynchronously into a two-flop
reset synchronizer of flops with an asynchronous clear. These two flops are
not scan flops and stay out of the scan chains. In ``test_mode`` the
synchronizer is bypassed from the pin. Its output passes through two flops in
series, which are scan flops in their own domain's chains. The port reset is
the synchronizer output or the first flop: it is asserted with the
synchronizer, drops ``s_axis_tready`` and ``m_axis_tvalid`` in the core and
``pready`` on the APB side at the next edge, and releases one edge after the
synchronizer. The second flop gives the logic reset, which resets all other
control flops synchronously one cycle after the first flop, because the ASAP7
scan flop has no asynchronous reset. Both release at the same edge. Wide data registers that a valid bit qualifies, and the snapshot's
data registers, have no reset.

The synchronizer holds its output for at least two edges after the pin is
released, so a reset pulse of any length resets the whole domain. Both clocks
must run for the reset to take effect. The port timing around each reset is
given in Outrigger-JSI Ports and Registers, section 8.

9.2 Core reset alone
--------------------

A core reset in mid-traffic has this outcome:

* The pipeline and both buffers are emptied, and ``s_axis_tready`` and
  ``m_axis_tvalid`` stay low until the core is out of reset.
* The word accepted at the edge at which ``s_axis_tready`` falls, every word
  accepted before it that has not been fully processed, and every document
  whose tape has not been fully transferred are lost. A tape beat transferred
  before ``m_axis_tvalid`` falls is intact, but its document has no last beat.
* The first byte accepted after the reset starts a new document.
* The counters and the first error in the core are cleared, and the core
  falls back to the default maximum length until the APB side has sent the
  register value (section 10.4).
* The APB registers stay readable and keep the last complete snapshot until
  the first snapshot after the reset, and ``STATUS.CORE_RESET`` shows the
  reset (section 10.5).

9.3 APB reset alone
-------------------

An APB reset in mid-traffic never stops either stream. It returns every APB
register to its reset value and holds ``pready`` low while the APB side is in
reset. ``MAX_LENGTH`` returns to its reset value, which is sent to the core
after the reset. Until then the core keeps the value it holds. The counts in
the core are kept, and the APB registers read them as 0 until the first
snapshot after the reset.

The core sees the APB reset through a synchronizer, for up to ``3 Tp + 3 Tc``
after ``presetn`` rises (section 10.6). While it sees the reset, the core withdraws an
open snapshot request, loads no snapshot and clears its first error in every
cycle, as a clear would, because the clear tag of the APB side starts again
from its reset value. A document that completes in this time is counted, but
its error is kept as the first error only when its ``document_done`` pulse
falls in the last cycle of the window. The first error shown after the reset
therefore comes from a document completed at the end of the APB reset or after
it, never from one completed before it.

9.4 Both resets
---------------

The two resets are independent. When both are asserted, each domain has the
outcome of its own reset, and the handshakes between them start from idle.

10 Clock-domain crossings
=========================

10.1 Crossings
--------------

Every signal that crosses between ``clk`` and ``pclk`` is listed below.
Control bits cross on ``jsi_sync`` two-flop synchronizers. Multi-bit values are
held stable by a handshake and captured by an enable that follows from a
synchronizer in the capturing domain.

=========================  =========  ==============  ======================
Signal                     From       To              Scheme
=========================  =========  ==============  ======================
Snapshot request           ``clk``    ``pclk``        Two-flop synchronizer
Snapshot acknowledge       ``pclk``   ``clk``         Two-flop synchronizer
Snapshot data              ``clk``    ``pclk``        Held by the handshake
Clear tag                  ``pclk``   ``clk``         Two-flop synchronizer
Length request             ``pclk``   ``clk``         Two-flop synchronizer
Length acknowledge         ``clk``    ``pclk``        Two-flop synchronizer
Length value (24 bits)     ``pclk``   ``clk``         Held by the handshake
Core reset flag            ``clk``    ``pclk``        Two-flop synchronizer
Reset flag acknowledge     ``pclk``   ``clk``         Two-flop synchronizer
APB logic reset            ``pclk``   ``clk``         Two-flop synchronizer
``rst_n``, ``presetn``     pin        own domain      Reset synchronizer
=========================  =========  ==============  ======================

Every handshake is four-phase: the request rises, the acknowledge rises, the
request falls and the acknowledge falls. Each handshake returns to idle when
either side is seen in reset.

10.2 Snapshot
-------------

The core keeps the document count, the error count, the first error since it
was last cleared (code, offset and document number) and its copy of the clear
tag. It loads these into the snapshot's data registers and raises the request
in the same cycle, and it does so again as soon as the previous handshake has
ended, so snapshots repeat without a pause. The data registers change only
while no request is open. The APB side captures all of them at once when it
sees the request and then raises the acknowledge, so every set of values that
it shows comes from one core cycle.

A document is completed at the edge at which its last row leaves the
staging, into the tape buffer or straight into the output register, which is
before its last beat leaves on the tape stream. The packer raises
``document_done`` as a registered pulse in the following cycle, with the
document's error beside it, and the counts and the first error take the
document at the edge that ends the pulse. A document with an error is
completed with the row that holds its error entry, which can be before its
last word is accepted.

10.3 Clear of the first error
-----------------------------

A write of 1 to ``CONTROL.ERROR_CLEAR`` while ``STATUS.CLEAR_BUSY`` is 0
flips the clear tag on the APB side. The tag crosses to the core on a
synchronizer. When the synchronized tag differs from the core's copy, the
core clears its first error and takes the new tag. When a clear and the
capture of a new first error fall in the same ``clk`` cycle, the clear is
applied first and the new error is kept. Snapshots carry the core's tag, and
while the tag of the APB side differs from that of the last snapshot, the
clear is busy and the first error reads as absent.

The core's copy of the tag restarts at 0 after a core reset. When the APB
side holds a tag of 1, the core therefore takes one clear that nobody wrote,
within about 3 ``clk`` cycles of the release. It finds no error to clear,
because no document completes that soon after a reset.

10.4 Maximum length transfer
----------------------------

The APB side holds ``MAX_LENGTH`` and sends it whole to the core with a
request and acknowledge handshake. The value is stable from the rise of the
request until the acknowledge is seen, and the core captures it when it sees
the request. A write while a transfer is open is sent when the open transfer
ends. After a core reset the core uses 0xFFFFFF, and the APB side starts a
transfer of the register by itself when it sees the core leave reset.

10.5 Core reset flag
--------------------

The core sets a flag on each of its resets and clears it only after the APB
side has acknowledged it, so that even a reset shorter than a ``pclk`` cycle
is seen. While the APB side sees the flag, it cancels any pending capture of
a snapshot and answers the flag, and ``STATUS.CORE_RESET`` reads 1. Until the
acknowledge has been seen high and then low, the core keeps the snapshot data
unchanged and opens no request. The APB side therefore shows either the last
snapshot from before the reset or the first one after it, never a mixture of
the two and never a cleared record.

10.6 Largest lags
-----------------

Each phase of a handshake takes at most three periods of the receiving clock:
up to one period until the first synchronizer flop samples the change, one
more for the second flop, and one for the register that acts on it. A status
bit that software reads straight from a synchronizer needs only the first
two. The figures assume that every synchronizer flop settles within its
period. With ``Tp`` = 10 ns for ``pclk`` and ``Tc`` = 0.909 ns for ``clk``, a
whole handshake takes at most ``6 Tp + 6 Tc`` = 65.5 ns. A core reset takes up
to ``3 Tc`` from the rise of ``rst_n`` until the logic leaves reset, two edges
through the synchronizer and one through the port and logic reset flops,
which release together. An APB reset takes up to ``3 Tp`` in the same way.

The worst case for a document is that a snapshot is loaded at the edge at
which the counts take the document. That snapshot's whole handshake must end
before the next one is loaded, and the next one then needs its first phase to
reach the APB side, which gives ``(6 Tp + 6 Tc) + 3 Tp``. The clear tag flips
at the edge of the write itself, while a length transfer starts at the
``pclk`` edge after the write. The other lags follow from the RTL in the same
way and are listed below, where a clear is a write of ``CONTROL.ERROR_CLEAR``
and a length is a write of ``MAX_LENGTH`` with or without a transfer already
open. A register added to any phase adds one period of that phase's
receiving clock.

=============================  ==============================  =================  =====
Event                          Until                           Worst case         ns
=============================  ==============================  =================  =====
Counts take a document         APB registers show it           ``9 Tp + 6 Tc``    95.5
Clear written                  Core clears its first error     ``3 Tc``           2.7
Clear written                  ``CLEAR_BUSY`` reads 0          ``9 Tp + 9 Tc``    98.2
Length written, none open      Core holds the value            ``Tp + 3 Tc``      12.7
Length written, none open      ``MAX_LENGTH_BUSY`` reads 0     ``6 Tp + 6 Tc``    65.5
Length written, one open       Core holds the value            ``6 Tp + 9 Tc``    68.2
Length written, one open       ``MAX_LENGTH_BUSY`` reads 0     ``11 Tp + 12 Tc``  120.9
``rst_n`` falls                ``CORE_RESET`` reads 1          ``2 Tp + 3 Tc``    22.7
``rst_n`` rises                ``CORE_RESET`` reads 0          ``5 Tp + 6 Tc``    55.5
``rst_n`` rises                Core holds the register value   ``6 Tp + 9 Tc``    68.2
``rst_n`` rises                First snapshot after the reset  ``9 Tp + 10 Tc``   99.1
``rst_n`` rises                ``MAX_LENGTH_BUSY`` reads 0     ``13 Tp + 15 Tc``  143.6
``presetn`` rises              First snapshot after the reset  ``6 Tp + 3 Tc``    62.7
``presetn`` rises              Core holds the register value   ``4 Tp + 3 Tc``    42.7
``presetn`` rises              ``MAX_LENGTH_BUSY`` reads 0     ``9 Tp + 6 Tc``    95.5
=============================  ==============================  =================  =====

The lag of ``MAX_LENGTH_BUSY`` after the rise of ``rst_n`` covers a length
written up to ``Tp + 3 Tc`` after ``rst_n`` falls, whose own transfer still
runs before the register is sent again. When the two resets overlap, each lag
after a reset counts from the later of the rise of ``rst_n`` and ``3 Tp``
after the rise of ``presetn``.

The largest lag is that of ``MAX_LENGTH_BUSY`` after the rise of ``rst_n``,
about 14 ``pclk`` cycles. A stand-alone simulation of the status and register
blocks, which is not part of the testbench, measured at most 88.4 ns from the
counts taking a document to the APB registers showing it.

11 Scan and clock gating
========================

The design has full scan with 16 chains. Chains 0 to 14 hold the ``clk``
domain and chain 15 the ``pclk`` domain, so no chain changes clock and no
lock-up latch is needed. Every scan flop is in exactly one chain, the port
reset and logic reset flops of both domains included, so no scan flop toggles
outside a chain while shifting. The two flops of each reset synchronizer have
an asynchronous clear, are not scan flops and stay out of the chains, as
do the spare registers of section 12.5.

The flop swap and the chain stitching are done in the layout flow, and until
the chains are stitched the RTL ties ``scan_out`` low. The chains are
stitched in placement order before clock tree synthesis and cut again after
it, so that each chain runs along flops of nearly equal clock arrival. Flops
on one clock leaf net stay together, where the output net of each clock gate
copy counts as a leaf net at its own arrival, and the chain passes from
leaves of later arrival to leaves of earlier arrival in steps of 10 ps. A hop
onto an earlier clock only adds hold slack. Each ``scan_out`` port is driven by a
buffer of its own placed beside the pin.

The first stage of every crossing synchronizer is followed in its chain by
its own second stage, so that it drives no other flop, and no chain ends on
a first stage.

The ASAP7 scan flop has only an inverted output, so the data inverts at each
flop of a chain. Every clock gate passes the clock while ``scan_en`` is 1, so
the whole chain shifts in ``shift`` mode.

12 Floorplan
============

12.1 Area
---------

The outline is a rectangle of about 1.2 wide to 1 high, in which the
synthesized cells, scan flops included, and the macros fill 53% of the core.
It was fixed at RTL freeze from the frozen netlist, as the table below
derives it. Each of the 11,305 flops of the netlist is counted at the area of
its scan flop, which replaces it after the floorplan.

=================================  ===========
Item                               Area (um2)
=================================  ===========
Standard cells, with scan flops    8,596.0
Four ``fakeram7_64x256``           6,224.4
Eight ``fakeregfile_128x64``       2,247.2
Sum                                17,067.6
Core at 53%                        32,203.0
=================================  ===========

At an aspect of 1.2, a core of 32,203 um2 is 196.58 um wide and 163.82 um
high. The width is rounded up to the 0.054 um site and the height to the
0.27 um row, which gives the core and die below. The die adds 2.16 um (eight
rows) on every side for the pins.

=======  ===================  ================  ===========
Item     Width x height (um)  Lower left (um)   Area (um2)
=======  ===================  ================  ===========
Core     196.614 x 163.890    (2.160, 2.160)    32,223.1
Die      200.934 x 168.210    (0, 0)            33,799.1
=======  ===================  ================  ===========

The flow takes the outline as fixed values and derives it again from the
netlist at the floorplan. It stops when the netlist fills the fixed core to
more than half a point away from 53%, so that the outline can change only
with a new derivation in this section. The netlist after the change of
section 1 has 8,602.7 um2 of standard cells, which would round the derived
width up by one site, and fills the fixed core to 52.99%.

12.2 Regions
------------

Data flows from west to east, and the floorplan follows it. The regions are
listed below.

==================  ========================================================
Region              Contents
==================  ========================================================
West                The four 64x256 macros as a 2x2 block, the west column
                    mirrored so that all pins face a central channel of
                    about 25 um, which holds the head and tail read
                    registers. The south row holds bytes 0 to 31 of each
                    word and the north row bytes 32 to 63.
Middle              Classifier, escape unit, validator and compactor, with
                    byte lanes stacked from lane 0 in the south to lane 63
                    in the north, in the order of the macro rows.
East                Depth stack, tape packer and the eight register files
                    as two columns of four facing a shared channel, with
                    the output register between them and the east pins.
South middle        APB registers, synchronizers and the ``pclk`` tree.
North-east corner   A keep-out of 20 x 20 um at the corner of the die for
                    the chip's thermal and process monitor, with no cells,
                    no pins and no wires on M1 to M7, supply wires
                    included.
==================  ========================================================

The sizes that follow from the macros bind the placement. The 2x2 block is
2 x 33.25 + 25 = 91.5 um wide and 2 x 46.8 = 93.6 um high, so it takes about
half the core width rather than a third, and the middle and east regions
share the remaining 105 um. A column of four register files is 4 x 33.6 =
134.4 um high, which leaves 29.5 um of the core height. The columns must
therefore stand west of the keep-out or end below it. Rows narrower than
14 um beside a macro get no tap cells and are avoided.

12.3 Pins
---------

The pins are placed by edge as listed below. The tape pins use M4 and M6.

=========  ========================================================  =====
Edge       Ports                                                     Pins
=========  ========================================================  =====
West       ``s_axis_*``                                              579
East       ``m_axis_*``, below the keep-out                          579
South      APB ports, ``irq``, ``clk``, ``rst_n``, ``pclk``,         124
           ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``,
           ``scan_out``
=========  ========================================================  =====

On the east edge 579 pins share about 136 um below the keep-out, an average
pitch of 0.235 um, against a track pitch of 0.048 um on M4 and 0.064 um on
M6.

12.4 Layers and grid
--------------------

Signals route on M2 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps that also pick up the macros' M4 supply pins, and a mesh on M8 and M9.
The block's supply pins are on M9. The grid below M8 is cut out at the
keep-out. The macros' clock pins are left off the tree during clock tree
synthesis and joined to the register tree afterwards, about 20 ps ahead of
the register mean (section 8.1), because the hold time of the 2,208 macro inputs
(section 7) would otherwise cost thousands of delay cells.

12.5 Spare cells
----------------

The block carries spare cells in its base layers, so that a late
functional change can be made in the metal layers alone. The plan serves
changes of the control logic that act once for the block, such as a
register field, an interrupt cause, a control bit, or the priority of error
codes where it is resolved once per word or document (the first-lane select
of the validator, the end-of-document order of section 2.3 and the first
error of the status block). A change inside the 64 byte lanes, such as the
order of the checks of section 2.2 within one byte, must be made 64 times
and lies beyond the spares. The spares stand in clusters, every site of the
core lies within 25 um of a cluster centre, measured in a straight line,
and the clusters lie closer together where such changes are likeliest.

The gate kinds are those of the block's own control logic. The table below
counts the combinational cells in the fan-in cones of the 531 control
registers of the register block, the status path and the tape output's
handshake, by kind, in the synthesized netlist of the current RTL
(section 1) as run ``pass13`` made it (``flow/scripts/spare_mix.py``).
Eight kinds make up 90.3% of those cones, and each cluster holds two of
each. The other kinds, none above 1.8%, can be built from these. Buffers in
a synthesized netlist mostly drive fanout, but a change uses its spare
buffers to drive a long wire or to add hold delay (about 10 ps for one
``BUFx2`` at FF).

==========  =====  ======  ==========
Kind        Cells  Share   Input tie
==========  =====  ======  ==========
``NAND2``   856    14.8%   high
``BUF``     684    11.8%   low
``INV``     673    11.6%   low
``OA21``    657    11.4%   high
``OA211``   649    11.2%   high
``AND2``    607    10.5%   high
``NOR2``    550    9.5%    low
``AO21``    550    9.5%    low
==========  =====  ======  ==========

The spare gates are the RVT cells of these kinds at the drive that
synthesis chose most often, as most of the control logic is. Because a
change in metal cannot swap a cell for a faster one, a path that a change
lengthens must have the slack of its new gates and wires at SS, about
20 ps for each gate and 10 ps for each 30 um of wire, and is timed again
at sign-off of the change.

Every flop of the synthesized netlist is a ``DFFHQNx1`` (LVT), and both
domains reset their control flops synchronously from an active-high logic
reset (section 9.1), so a spare register is the same ``DFFHQNx1``. Its
reset is built from its cluster's gates. A register that resets to 0 takes
its next state inverted through a ``NOR2`` with the reset, and one that
resets to 1 takes an ``OA21`` whose third input is tied high, giving the
OR of the next state and the reset. The reset is taken from the nearest
buffered branch of the domain's logic or port reset, whichever the
register's function needs. A register that must hold while its clock gate
is off is built on the free-running clock with a hold multiplexer (an
``AO21`` and a ``NOR2``, or an ``OA21``, on the gate's enable), which adds
one load to the enable net.

Each cluster holds the cells below. The clusters of the APB band hold four
registers, two of each domain, so that a new crossing can be built with two
registers of the receiving domain side by side.

======================================  ============  ========
Cell                                    Each cluster  APB band
======================================  ============  ========
Eight gate kinds, two each              16            16
``DFFHQNx1_ASAP7_75t_L``                3             4
``TIEHIx1`` and ``TIELOx1``             2             2
Cluster                                 21            22
======================================  ============  ========

The clusters are laid on a lattice of about 30 um over the core, and of
about 20 um in three dense zones, found from the pins and macros of the
floorplan. The APB band is 24 um deep along the APB pins of the south edge
(x = 58 to 145 um) and holds the register block and the status path. The
error path is a column 20 um wide at the centre of the middle region,
between the west macro block and the east register files, from that band up
to 24 um above the core's mid-height, where the validator selects the first
error of a word and passes it down to the status block. The tape output's
control is a square of 48 um on the east edge, centred on the
``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast`` pins (y = 75 um).
The depth stack, where the bracket errors arise, and every other region are
served by the lattice. A lattice point over a macro or the keep-out is
dropped, and clusters are added where a sampled site would otherwise lie
more than 23 um from a centre. The floorplan of section 12.1 then gives the
clusters below, as the floorplan of trial ``s2`` placed them (run record of
the spare cells among the run records).

==============  ========  =====
Zone            Clusters  Cells
==============  ========  =====
Lattice         34        714
Added           2         42
APB band        12        264
Error path      5         105
Tape output     6         126
Sum             59        1,251
==============  ========  =====

The 1,251 spares are 944 gates, 189 registers and 118 ties, about 1.9% of
the planned placed standard cells (section 6.5). The ``pclk`` domain has
24 spare registers, all in the APB band, where the ``pclk`` logic lies, and
the ``clk`` domain 165.

The spares are placed by ``flow/scripts/spare_place.tcl`` at the end of the
floorplan, after the flops have been swapped for scan flops, into free
sites found by querying the rows, the cells already placed, the macros and
the blockages. No spare stands within 3 um of a macro (its halo) or in the
keep-out, and rows too narrow for tap cells have been removed (section
12.2). The gate copies of the clock tree (section 8.1) have no reserved
site, because their groups are formed only once the tree is built. A copy
is placed at the centre of its registers after the spares are fixed, and a
cluster covers about 2.5 x 2.4 um. The distance of each copy from its
registers' centre is reported when the copies are made, before they are
legalized. The spare gates, ties and
tie nets are fixed and set ``dont_touch`` when they are placed, so
placement, repair, sizing and buffering leave them alone. The spare
registers are fixed when placed and set ``dont_touch`` at the start of
global routing. With the clock tied this could come earlier, but with the
clock on the tree the tree builder cannot join a ``dont_touch`` sink and
the balancing of the tree stage moves sinks between leaves, so the flow
locks them at the same point for both choices.

Every input of a spare gate, and the D and clock inputs of every spare
register, is tied to its cluster's ``TIEHI`` or ``TIELO``, as the table
above gives, so that each cluster offers both constants to a change. Each
tie drives at most 22 inputs. The outputs are left open. The spare registers are not scan
flops and stay out of the scan chains (section 11), so a change that uses
one needs no new stitching. The register that it becomes is then neither
shifted nor controlled in capture, and it toggles during shift.

The spare registers' clock pins are tied low to their cluster's
``TIELO``, as their D inputs are, rather than joined to the clock tree.
Trial ``s2`` had them on the tree as sinks that the tree builder balanced
with the others, 165 in the ``clk`` domain (1.5% more than its 11,082
registers) and 24 in the ``pclk`` domain (about 10% more than its 227),
with 93 fF of clock pins (0.49 fF each at TT) before their wires. Its tree
stage, run again with the same placement and the spare clocks tied, drew
0.48 mW less clock network power and spread the ``clk`` register arrivals
13 ps less at the global-route estimate (run record of the spare cells,
section 5). The tie is chosen, because the tree's cost falls on every cycle
of every part, while the cost of hooking a register on falls only on the
change that needs one. The flow keeps both choices (``JSI_SPARE_CLOCK``).
With the tie, an early sign-off run on that placement passed its
constraint checks with no entry for the tied registers. The equivalence
check of sign-off compares the clock of every register of the synthesized
netlist, so a functional register whose clock were tied would fail it,
and the project's spare check fails a spare register whose clock is
neither on the tree nor on its own cluster's ``TIELO``.

A change hooks a spare register onto a free-running leaf net of its
domain's tree, or onto the leaf of the one clock gate that its function
needs, never onto another gate's copy. Among those within its wire limit
it takes the leaf whose arrival lies nearest the arrivals of the registers
it exchanges data with, both registers of a synchronizer take one leaf,
and the leaf must have fanout and slew to spare. The register then
arrives at that leaf's time plus its new wire, within the spread of the
leaves (48.6 ps at SS and 42.9 ps at FF for ``clk`` in release 1.4), and
the pin and wire shift the registers already on the leaf. A metal-only
change has no new cell with which to repair setup or hold, so it is timed
at sign-off with every path of the block, and a spare buffer (about 10 ps
at FF) can add hold delay. A change whose hold need exceeds the spare
buffers within reach cannot be made in metal alone.

The spares have no function in the RTL. Their outputs are open, their
inputs constant and their registers reachable from no port. Any entry that
a check of the sign-off command needs for them is listed in the block's
sign-off configuration with its reason, and the project's own spare check
(``make check-spares``) measures the count, the mix, the reach, the
placement rules and the connections on the final database.

A metal-only change is made on the routed, signed-off database by the
stage ``flow/scripts/eco_metal.tcl``. Each new gate of the change is mapped
onto the nearest free spare of its kind, and each new register onto one of
its own domain. The spare's inputs are taken off the ties, and only the
changed nets are routed. No cell, fill cell or tap moves and no cell is
added. The change is signed off with the full set of checks under the same
limits, and the frozen check holds the cells and fill of every place, the
pins and the outline to those of the release database, so that only the
wiring layers change. A change that adds a crossing also adds its row to
section 10.1, its entry to the sign-off configuration and its exceptions
to the constraints of section 14, by instance, and keeps a bit on an
existing handshake where it can (section 10). A used spare register is
not a scan flop, so after such a change the block no longer has full scan
(section 11), and the scan patterns treat the used spare as a non-scan
register.

13 Technology set-up
====================

A script in the flow generates the technology set-up from the installed kit
at build time. It only tightens or removes, so the kit's decks still apply.
It gives:

* signal routing on M2 to M7, with M8 and M9 for power only,
* a don't-use list made of the platform's own list and ``DFFHQx4_ASAP7_75t_*``,
  which has no scan equivalent,
* the clock-buffer, hold-buffer, tie and tap cell lists,
* a resistance and capacitance per unit length for each layer, for
  estimation before extraction, derived from the kit's extraction rules,
* a setup and a hold margin for each stage of the flow.

The layer values and their derivation are kept with the set-up script. The
stage margins are chosen so that the post-CTS and global-route slacks land
within the correlation targets of section 15.

14 Constraints
==============

The constraints are written by mode in ps and fF and are summarized below.

======================  =====================================================
Item                    Value
======================  =====================================================
Clocks                  Section 8, with the uncertainty given there
Stream ports, ``func``  Input delay 410 ps, output delay 365 ps, counted
                        from the mean clock arrival at the registers
APB ports and ``irq``,  Input delay 4.5 ns, output delay 5.0 ns, counted
``func``                from the mean clock arrival at the registers
Ports in every mode     Driven by ``BUFx2_ASAP7_75t_R``, loaded with 4 fF
Derates                 5% early and late on cells and nets, and 10% on the
                        macros
Crossings               ``set_max_delay -ignore_clock_latency`` of at most
                        one ``clk`` period with ``set_false_path -hold`` on
                        each path of section 10.1, never a clock group or a
                        blanket false path
Reset pins              Asynchronous inputs, bounded to their synchronizers
                        in the same way
Shift mode and scan     The project's own budgets, each with its reason in
ports                   the constraints
======================  =====================================================

The bound on the crossings holds the handshake's data steady at its capture,
because the capture follows the request by at least two periods of the
capturing clock.

15 Targets
==========

The implementation targets are listed below. Timing holds at SS, 0.63 V and
100 C with 5% OCV, and hold also at FF. The functional limits are those of
section 5.

=======================================  ====================================
Target                                   Limit
=======================================  ====================================
Setup at 1.1 GHz                         No negative slack
Hold at SS and FF                        No negative slack
Placed cells                             About 50,000, with 12 macros,
                                         corrected to about 67,300
                                         (section 6.5)
SLVT cells                               At most 35% of cells
Static IR drop, each rail                At most 3%, taking 3 mW for each
                                         128x64 and 5 mW for each 64x256
                                         macro at full rate
Global-route wire capacitance            Within 10% of OpenRCX extraction
                                         for 95% of nets longer than 20 um
Post-CTS and global-route WNS            Each within 25 ps of sign-off WNS
=======================================  ====================================

The sign-off command measures the slack, the cell count and the drop. The
SLVT share and the two correlation targets are measured by the project's own
scripts.
