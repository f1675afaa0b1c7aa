.. ------------------------------------------------------------------
.. sizing.rst  Choice of TAPE_LANES from the trial netlists
.. ------------------------------------------------------------------

=====================
Sizing of TAPE_LANES
=====================

The specification sets ``TAPE_LANES`` to the value between 12 and 24 whose
forecast of placed cells comes nearest 50,000, with tree and hold cells
allowed for. Three trial syntheses and one trial placement set the choice.

Runs
====

All syntheses are the project's ORFS synthesis at the slow corner (flow
settings of this commit, ``VERILOG_TOP_PARAMS`` giving the lane count). The
16-lane netlist was also placed through detailed placement with timing
repair. The 16-lane figures come from the RTL of commit 6de6427, whose tape
packer was changed once more before the 12-lane runs (commit bcca5be).

The synthesized counts are listed below. Areas include the twelve macros
(8,270 um2).

=========== ================= ================== ============================
TAPE_LANES  Synthesized cells  Synthesized area    Placed standard cells
=========== ================= ================== ============================
12          59,404             15,822 um2          see the trial placement
16          65,406             16,455 um2          67,217 (plus 5,740 taps)
24          81,831             18,223 um2          not placed
=========== ================= ================== ============================

Forecast
========

Placement with repair added 2.8% to the synthesized count at 16 lanes
(67,217 against 65,406). The clock tree and hold repair are not run yet, so
their share is an estimate. The plan allows 2,200 to 11,000 hold cells for
the 2,208 macro inputs, and the clock tree adds a few hundred buffers. The
forecast uses 3,000 for both and gives in brackets the range from 2,200 to
11,000.

=========== ===============================================
TAPE_LANES  Forecast of placed cells
=========== ===============================================
12          64,100 (63,300 to 72,100)
16          70,200 (69,400 to 78,200)
24          87,100 (86,300 to 95,100)
=========== ===============================================

Choice
======

``TAPE_LANES`` is 12, the smallest value in range, since every forecast lies
above 50,000 and 12 lies nearest. The throughput condition then allows 12
operators per word, and a word of 13 to 16 operators takes two compactor
passes. The front of the pipeline (input stage to validator) holds about
28,000 cells on its own, which the lane count does not move, so the target of
about 50,000 placed cells is missed by roughly 28%. The 12-lane block placed with 60,782 standard cells and 5,691 taps (run
``final2-12``, after the escape unit fix of the placement record), inside the
forecast. The count is checked again after the first full pass to GDS.

Count after the first full pass
===============================

The routed block of run ``pass1`` (``6_final.odb``) holds the cells listed
below, counted by master and instance name.

==================================================  ==========
Cells                                               Count
==================================================  ==========
Standard cells, taps, ties and fill excluded        76,811
Tie cells                                           544
Placed cells (the two rows above)                   77,355
Of them, hold buffers (``hold*``)                   13,294
Of them, clock tree cells                           2,949
Tap cells                                           5,691
Fill cells                                          94,119
Macros                                              12
==================================================  ==========

The clock tree cells are those named ``clkbuf*``, ``clkload*`` and
``delaybuf*``. The placed count is 55% above the target of about 50,000, and 27% above the
placed count before the tree (60,782). Of the hold buffers, 9,284 lie on
scan-in paths: the shift paths join flops whose clocks differ by up to the
334 ps of skew between gated and free registers (``runs/clock_tree.rst``),
and the flow repairs their hold, since it leaves ``scan_en`` free. The
forecast's allowance of 3,000 tree and hold cells was therefore far short.

``TAPE_LANES`` stays 12. It is the lowest legal value, so the miss cannot be
corrected with it. The open item ``cells`` lists the count, and the next
pass should first cut the shift-path hold buffers, by ordering each chain
along the clock tree's leaves as well as by place and by a better balanced
tree.
