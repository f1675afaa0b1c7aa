.. ------------------------------------------------------------------
.. runs.rst  Table of the flow runs
.. ------------------------------------------------------------------

==========
Flow runs
==========

Each run of the flow that decided something is listed below with the stage it
reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 27 ps
setup uncertainty, placement-estimated wires and an ideal clock. Hold is the
worst hold slack before any hold repair. Overflow and DRC count need global and
detailed routing, which no run has reached yet. Area is the standard-cell area
without taps, plus 8,270 um2 of macros.

========== ============ ========= ========== ========== ======== ===== ============= ==========
Run        Stage        WNS (ps)  TNS (ps)   Hold (ps)  Overflow DRC   Area (um2)    Record
========== ============ ========= ========== ========== ======== ===== ============= ==========
trial-16   placement    -38.0     -158       not read   not run  n/a   8,185 (synth) sizing
size-12    synthesis    n/a       n/a        n/a        n/a      n/a   7,552 + macros sizing
size-24    synthesis    n/a       n/a        n/a        n/a      n/a   9,953 + macros sizing
final-12   placement    -66.1     -387.5     -6.7       not run  n/a   8,591 + macros placement
final2-12  placement    +41.8     0          -3.7       not run  n/a   8,568 + macros placement
========== ============ ========= ========== ========== ======== ===== ============= ==========
