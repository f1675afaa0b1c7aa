.. ------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ------------------------------------------------------------------

============================
Outrigger-JSI Design Review
============================

1 Result
========

The plan was reviewed from the requirements and the plan alone before any
design work, by working concrete cases through it and recomputing its
budgets. The first review gave findings 1.1 to 1.12. A second review of the
plan with its fixes gave cases 2.1 to 2.6. Every fix is part of the
Outrigger-JSI Specification, and the table below gives each failing case with
its severity, its fix and the test or run that covers it. Run names in the
last column are those of the testbench. The table records where each case is
covered, not the result of the run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - A word of an ordinary array of records holds 14 operators but 24
       positions once opening quotes and scalar starts are counted. At 16
       lanes each such word took two passes, and the stream ran at half
       rate.
     - High
     - The tape holds only the six operators outside strings, and the
       throughput condition counts them. At the ``TAPE_LANES`` of 12 chosen
       for size, a word of 14 operators such as this one still takes two
       passes (the Outrigger-JSI Specification, sections 5.1 and 6.5).
     - workload, with ``accept_rate_pct`` at 100
   * - 1.2
     - At ``TAPE_LANES`` = 24, back-to-back words of 64 operators give 24, 24
       and 16 entries per pass while one row of 16 leaves per cycle. Two
       staging rows then need 40 slots, and entries are lost.
     - High
     - Staging of ``ceil((TAPE_LANES + 16) / 16)`` rows, and the compactor
       waits while the staging cannot take a full pass.
     - operators, with and without backpressure
   * - 1.3
     - One-word documents at full rate end a document in every core cycle,
       while one handshake to 100 MHz takes 24 to 48 core cycles. Most
       document ends and first errors were never counted.
     - High
     - Counters and the first error are kept in the ``clk`` domain and
       carried to ``pclk`` as a repeated snapshot, with the largest lag
       stated in the specification, section 10.6.
     - registers
   * - 1.4
     - The 16-byte document ``[[[[[[[[[[[[[[[[`` fills all 16 slots, and its
       open-bracket error needs a 17th. A quote followed by 63 bytes ``a``
       has its error at offset 64, past the last lane of the word.
     - High
     - The error travels beside the mask as a code and a position from 0 to
       64 and has a slot of its own. The order of the errors at a document
       end is fixed.
     - errors
   * - 1.5
     - A core reset cleared the snapshot data while a request for error 0x03
       at offset 0x1A of document 41 was open, and the APB side then read
       code 0, offset 0 and document 0.
     - High
     - The snapshot's data registers have no reset and change only while no
       request is open.
     - core_reset
   * - 1.6
     - A first word with 16 operators and a control byte in a string needs
       17 entries and took a second pass. The lost cycle is never recovered
       at full rate, and a later entry waiting out the row timeout arrived
       at cycle 21.
     - High
     - The error entry has its own slot, the row timeout is at most 1 cycle
       and the stage budget is 19 cycles.
     - workload, with ``latency_cycles`` at most 20
   * - 1.7
     - With scalar starts on the tape, ``[`` followed by 0x01 gave the entry
       0x00000101, equal to error 0x01 at offset 1, and a lone zero byte gave
       an all-zero entry that reads as an empty lane.
     - Medium
     - Scalars are off the tape. A control byte outside a string other than
       tab, line feed and carriage return is an error, and so is a zero
       byte.
     - errors
   * - 1.8
     - A 20 MB array wrote the comma at offset 2^24 + 1 as offset 1, and
       every later offset was wrong.
     - Medium
     - A LENGTH error at the maximum document length, which ``MAX_LENGTH``
       holds with a default of 0xFFFFFF.
     - max_length
   * - 1.9
     - An array of 64-byte strings gives 2 operators per word. With the tape
       ready one cycle in four, a 2-cycle timeout closed rows of 6 entries,
       and input fell to 75% where full rows would have kept 100%.
     - Medium
     - A partial row closes on the timeout only while the tape buffer is
       empty and the output can take the row.
     - sparse
   * - 1.10
     - 1,000 words on edges 0 to 1,000 with one bubble scored 100.0 when the
       rate was divided by (last - first), which met the limit.
     - Medium
     - ``accept_rate_pct`` divides by (last - first + 1).
     - workload, and the one-cycle bubble planted in it
       (``tests/faults/workload_bubble.patch``), which the sign-off fault
       check runs and which must fail the goal
   * - 1.11
     - Each of the 2,208 macro inputs needs 50 ps of hold, 15 to 25 ps more
       than a flop gives at FF, so 2,200 to 11,000 delay cells appear after
       the clock tree. A netlist sized to 50,000 cells at synthesis lands at
       55,000 to 62,000 placed.
     - Medium
     - ``TAPE_LANES`` is set to 12, the value in range whose forecast of
       placed cells, with hold and tree cells allowed for, comes nearest the
       placed-cell target (the Outrigger-JSI Specification, section 6.5). The
       count is checked again after the first full pass, and the macros' clock
       pins join the tree about 20 ps ahead of the register leaves.
     - The sizing record in the run records, with the placed cell count of
       the first full pass (run ``pass1``, 77,355 cells, 13,294 of them hold
       buffers), and the clock tree record of the same run, which gives the
       macros' clock arrivals (415 to 478 ps against a goal of 445 ps)
   * - 1.12
     - A ``clk`` limit of 0.909 ns given without modes would also bind the
       10 ns shift clock.
     - Medium
     - None needed, because the locked limits give ``clk`` and ``pclk`` one
       entry for ``func`` and one for ``shift``.
     - The full sign-off run of the first full pass in both modes (run
       ``pass1``, the sign-off record), whose shift-mode timing met at every
       corner against the 10 ns clock
   * - 2.1
     - ``MAX_LENGTH`` changed from 0x00FFFF to 0x010000 while a 2,000-byte
       document streams. Crossing bit by bit, the core can take a mixture
       such as 0x000000 and cut the good document.
     - High
     - The value crosses whole by a request and acknowledge handshake, and
       the core applies it only at the first word of a document.
     - max_length
   * - 2.2
     - Documents of three words holding ``TAPE_LANES``, ``TAPE_LANES`` - 1
       and ``TAPE_LANES`` operators make the last word close a full row and
       the last row in one cycle. With two staging rows the compactor
       stalls, so full rate and the latency of 19 cycles are lost.
     - High
     - A staging of ``ceil((TAPE_LANES + 16) / 16) + 1`` rows, one more than
       the plan's, while passes in flight wait on the packer's ready. The
       latency was recomputed with a closed row ahead of a partial row, and
       the budget gives each row one cycle of waiting.
     - operators, with documents of 12, 11 and 12 operators
   * - 2.3
     - A snapshot loaded before a clear reached the core is captured after
       the clear and shows the cleared error again.
     - Medium
     - Snapshots carry a clear tag, and the first error reads as absent while
       the tag of the APB side differs from the last snapshot's.
     - registers
   * - 2.4
     - ``rst_n`` falling just before a ``clk`` edge reaches the stream
       handshake flops asynchronously, so that a beat in transfer is damaged.
     - High
     - The reset synchronizer feeds a port reset and, one cycle later, a
       logic reset, both synchronous.
     - core_reset
   * - 2.5
     - Outside a string, a backslash before a quote was taken as an escape,
       so the quote did not open a string and the rest of the document was
       indexed with a wrong string mask and no error.
     - High
     - A backslash outside a string gives the error BACKSLASH_OUTSIDE.
     - split
   * - 2.6
     - A core reset shorter than a ``pclk`` cycle, just before a ``pclk``
       edge while a snapshot is open, lets the core load new data while the
       APB side captures, so the APB side shows a mixture of two records.
     - High
     - The core keeps a reset flag until the APB side has acknowledged it,
       and loads no snapshot until the acknowledge has been seen high and
       then low.
     - core_reset

3 Clocking plan of release 1.4
==============================

The changed clocking plan of the specification, section 8.1 (one tree for
every register, gate copies for groups of registers, balance on a trial
global route, macro taps chosen on it and hold repaired once with the
kit's delay cell), was reviewed from the specification and the change
alone, apart from the work that made the change. The review worked hold at
FF and SS across the new tree, scan shift, the macro inputs, the port
registers and the enable paths of the gate copies, and checked the table's
arithmetic. Four faults were shown, and the table below gives each with
its fix and the test or run that covers it. The other cases were worked
without a fault, and the table of section 8.1 adds up. After the review, no
rule of the plan changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - A gate copy hangs below a leaf buffer, so a gated register is
       clocked one copy stage (about 25 ps at SS) after a free register on
       the same leaf, and leaf balancing does not remove that offset. A
       short path from such a free register to such a gated register needs
       about 34 ps of hold on the clock side, against 9 to 11 ps between
       two free registers, while section 6.5 allows hold buffers for a tree
       that balances gated and free registers.
     - Medium
     - None in the plan. Copies fed from the level above the leaf, as the
       review proposes, were tried (trial ``t5``) and spread the register
       arrivals over 186 ps at the global-route estimate, because the
       copies stood far from their feed. The offset is left to hold
       repair, which on trial ``t13`` needed 909 delay cells in all,
       within the allowance of section 6.5.
     - global-route hold of trials ``t13`` and later; hold at sign-off of
       the release 1.4 run
   * - 3.2
     - The scan order of section 11 keeps the flops of one leaf net
       together and steps between leaves by 10 ps, so with gated flops
       25 ps below their leaf a hop from a free flop onto a gated flop of
       the next leaf is 15 ps late instead of 10 ps early, a clock-side
       hold need of 26 to 51 ps in shift.
     - Medium
     - Section 11 now states what the scan order step does: it groups the
       flops by the net on their clock pin, so the output net of each gate
       copy is a leaf of its own at its own arrival, and it orders the
       groups by their own mean arrival. On trial ``t13`` it left 1 of
       11,289 hops more than 20 ps apart, at the placement estimate
       before the balance on the trial global route.
     - shift-mode hold at sign-off of the release 1.4 run;
       ``make check-scan``
   * - 3.3
     - Section 8.1 puts the macro clock pins 20 ps ahead of the register
       mean, section 12.4 20 ps ahead of the register leaves. With gated
       registers one stage below their leaves the two differ by up to
       25 ps, more than the lead itself, and at 0 ps of lead the hold need
       of a macro input is 20 ps larger on up to 2,208 inputs.
     - Medium
     - Section 12.4 now names the register mean, as section 8.1 and the
       flow do (``flow/scripts/clock_route.tcl``).
     - macro lead in the clock table on sign-off parasitics; macro input
       hold at sign-off
   * - 3.4
     - Section 8.1 cited "the clock tree record, section 11" for its stage
       delays, which reads as the specification's own section 11 (scan and
       clock gating), where no such figure is.
     - Low
     - The citation names the run record of the clock tree among the run
       records.
     - none needed

4 Spare-cell plan of release 1.5
================================

The spare-cell plan of the specification, section 12.5, with its row in
section 6.5, was reviewed from the specification alone, apart from the work
that wrote it. The review worked four late changes through the plan (a
one-bit enable on an interrupt cause in the ``pclk`` domain, the priority
of two error codes in the ``clk`` domain, a 4-bit field readable over APB
and an inverted control bit at the tape output) and checked the arithmetic
and the agreement with the other sections. Fifteen faults were shown, and
the table below gives each with its fix and the test or run that covers
it. The enable, the field and the inverted bit fitted in the spares within
reach, and the counts, the lattice and the cluster area added up. The
review changed two rules of the plan: the APB band's clusters hold four
registers, two of each domain, and the error-path column reaches 24 um
above the core's mid-height. After the review, trial ``s2`` measured the
cost of the spare registers on the clock tree, and their clock pins were
tied instead (section 12.5), a change reviewed in its own right below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4.1
     - The plan claimed error-priority changes, but the order of the checks
       within a byte acts in each of the 64 lanes, about 32 spares of a
       kind lie within reach of the middle region, and the error-path zone
       stopped at mid-height.
     - High
     - Section 12.5 states where priority is resolved once per word or
       document (first-lane select, end-of-document order, first error of
       the status block) and that changes inside the lanes lie beyond the
       spares. The error-path column reaches 24 um above mid-height, over
       the validator's word error select.
     - cluster table of trial ``s2``; ``make check-spares``
   * - 4.2
     - No timing provision for changes in the ``clk`` domain: the spares
       are RVT, a change may span several clusters, a metal change cannot
       add a faster cell, and no hold method was given.
     - Medium
     - Section 12.5 gives the slack that a change needs per gate and per
       30 um of wire at SS, names spare buffers as the hold delay (about
       10 ps at FF) and has every change timed again at sign-off.
     - sign-off of the rehearsed change (``runs/eco.rst``, section 20)
   * - 4.3
     - A change that needs a crossing had no plan: an APB band cluster had
       one ``clk`` register, and a synchronizer built from spares is in no
       list, constraint or chain.
     - Medium
     - The APB band's clusters hold two registers of each domain. Section
       12.5 states that a change adding a crossing adds its row to section
       10.1 and its sign-off entry, and keeps a bit on an existing
       handshake where it can.
     - registers by domain in ``make check-spares``
   * - 4.4
     - The moment from which the spares are ``dont_touch`` read two ways,
       and nothing stated kept the scan swap or stitching from taking the
       spare registers.
     - Medium
     - Section 12.5 gives the moment for each kind (gates, ties and tie
       nets when placed, registers at the start of global routing, once
       the tree stage has moved its sinks for the last time) and states that
       the spares are placed after the scan swap. Section 11 names them
       among the flops outside the chains.
     - ``make check-scan``; ``make check-spares``
   * - 4.5
     - The reset of a spare register came from the root reset nets, its
       polarity was not given, and the port reset was not offered.
     - Medium
     - Section 12.5 states the active-high reset, the gates that reset to
       0 (``NOR2``) and to 1 (``OA21`` with one input high) cost, the
       nearest buffered branch as the source, and the port reset as a
       choice.
     - none yet: no change that uses a spare register has been rehearsed
   * - 4.6
     - Sign-off of the base and of a change could not be checked from the
       specification, and the mapping ignored the clock domain.
     - Medium
     - Section 12.5 names the spare check, the full sign-off set of a
       change, the frozen cells, pins and outline, and maps a register onto
       a spare of its own domain.
     - ``signoff/jsi_metal.toml``; rehearsal in ``runs/eco.rst``, section
       20
   * - 4.7
     - A register that must hold while its clock gate is off was not
       covered.
     - Medium
     - Section 12.5 builds it on the free-running clock with a hold
       multiplexer on the gate's enable, and states the added load.
     - none yet
   * - 4.8
     - The D input of an unused spare register was not stated as tied.
     - Low
     - Section 12.5 ties it to the cluster's ``TIELO`` and gives the ties'
       largest fanout (22).
     - ``make check-spares``
   * - 4.9
     - The clock-pin cost mixed the two domains, counted pins as pins and
       wires, gave a power figure that the capacitance did not support and
       cited a spread that section 15 does not hold.
     - Low
     - Section 12.5 gives the sinks per domain, the pin capacitance alone,
       the measured spare power group, and the spread of release 1.4.
     - spare power group at sign-off of trial ``s2``
   * - 4.10
     - The reach had no metric and no check on the placed centres.
     - Low
     - Section 12.5 measures in a straight line; the spare check measures
       every site of the core against the placed centres. Rows too narrow
       for taps were removed by the floorplan already (section 12.2).
     - ``make check-spares``
   * - 4.11
     - Gate-copy sites are not kept free of spares, and the copy's
       displacement had no check.
     - Low
     - Section 12.5 states why no site can be reserved and where the
       distance is reported. The distance after legalization is not
       measured yet.
     - ``FLW-1123`` of the tree stage; listed as open
   * - 4.12
     - The mix counted synthesis buffers, left out the error logic of the
       validator and depth stack, and named the wrong netlist.
     - Low
     - Section 12.5 names the netlist of the current RTL and the buffers'
       use in a change. The cones stay those of the control registers.
     - ``flow/scripts/spare_mix.py``
   * - 4.13
     - The cell counts of sections 6.5 and 15 did not agree with the plan.
     - Low
     - Section 6.5 counts 1,251 spares and about 67,300 cells, and
       section 15 names the corrected figure.
     - placed cells by class at sign-off
   * - 4.14
     - The cluster count rested on an undefined trial, section 12.2 gave
       stale sizes, and the tape zone's pins had no position.
     - Low
     - Section 12.5 names the trial and its record, gives the pin
       positions, and section 12.2 gives 105 um and 29.5 um.
     - none needed
   * - 4.15
     - Section 11 did not name the spare registers among the flops outside
       the chains, and the scan cost was understated.
     - Low
     - Section 11 names them; section 12.5 states that a used spare is
       neither shifted nor controlled in capture and toggles in shift.
     - none needed

The tie of the spare registers' clocks was then reviewed in the same way,
from the specification alone, by working a new reset and readable control
bit in the ``clk`` domain and a two-flop synchronizer built from spares.
Eight faults were shown, listed below with their fixes. The synchronizer's
own timing, the reset path, the counts and the frozen-cells rule were
worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4.16
     - "The nearest leaf net" allowed a gate copy's net, on which a new
       register would miss writes and stay unreset while an unrelated gate
       is off.
     - High
     - Section 12.5 allows a free-running leaf or the leaf of the one gate
       that the function needs, never another gate's copy.
     - none yet: the metal-only stage takes the leaf from the patch and
       does not check what drives it
   * - 4.17
     - A leaf chosen by distance can put the register anywhere in the
       leaves' spread, plus derate and uncertainty, and the hold that
       follows can exceed the spare buffers within reach.
     - Medium
     - Section 12.5 chooses the leaf by arrival nearest the register's
       partners within a wire limit, puts both registers of a synchronizer
       on one leaf, and states that a change whose hold need exceeds the
       spare buffers within reach cannot be made in metal alone.
     - full sign-off of the change; the leaf choice is the patch's
   * - 4.18
     - The new pin and wire shift the registers already on the leaf, whose
       paths were timed only before the change.
     - Low
     - Section 12.5 requires a leaf with fanout and slew to spare and times
       every path of the block at sign-off of the change.
     - full sign-off of the change
   * - 4.19
     - The claim that the constraint checks pass with unclocked spares had
       no cited run, and a waiver could hide a functional register that
       lost its clock.
     - Medium
     - Section 12.5 cites the early sign-off run on the tied placement,
       which needed no entry, and the equivalence check, which compares
       every register's clock.
     - early sign-off on the tied placement (``runs/spares.rst``,
       section 5); ``equiv`` at sign-off
   * - 4.20
     - A crossing built from spares would be timed as a synchronous path,
       because the constraints name their crossings by instance.
     - Medium
     - Section 12.5 has such a change add its exceptions to the
       constraints of section 14, by instance.
     - none yet: no such change has been made
   * - 4.21
     - A used spare register is a non-scan flop, so the block no longer
       has full scan.
     - Low
     - Section 12.5 states it, and the scan patterns treat the used spare
       as a non-scan register.
     - none yet
   * - 4.22
     - The spread was given for one corner and domain only, and the
       ``pclk`` sink count nowhere.
     - Low
     - Section 12.5 gives the ``clk`` spread at SS and FF and the sink
       counts of both domains. The 13 ps is a global-route estimate, as
       stated.
     - none needed
   * - 4.23
     - The level of the registers' D ties and the ``dont_touch`` moment of
       each choice were not stated.
     - Low
     - Section 12.5 states both.
     - ``make check-spares``
