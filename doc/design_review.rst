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
