.. ------------------------------------------------------------------
.. placement.rst  Placed timing at 12 lanes and the escape unit fix
.. ------------------------------------------------------------------

=====================================
Placement at 12 lanes: escape unit
=====================================

Runs ``final-12`` and ``final2-12`` took the 12-lane RTL through synthesis,
floorplan, power grid and placement with timing repair (``make place``,
8 threads). Timing below is read from ``3_place.odb`` at the slow corner with
placement-estimated wires and an ideal clock, with the func constraints.

Run final-12
============

The placed block missed setup by 66 ps. Every failing endpoint was in the
escape unit, as the grouping of endpoints by unit showed.

::

  u_escape                 17 endpoints  worst    -64.5 ps
  u_escape.string_carry$_SDFFE_PP0P_/D  853.42  917.96  -64.54 (VIOLATED)
  u_escape.escape_quote_parity[58]$_DFF_P_/D  859.28  906.33  -47.05 (VIOLATED)

The worst path ran from ``run_unescaped_quote[0]`` through about twenty
XNOR and XOR gates in series to the string carry. The RTL holds a six-level
Kogge-Stone scan there, and synthesis had folded it into a serial chain,
which is smaller and which its own delay model took to fit the period. The
floorplan stage already showed the same path at -70 ps with no wires at all.

Fix
===

Each level of the backslash-run scan and of the quote-parity scan is kept
through synthesis (a ``keep`` attribute on the level arrays of the escape
unit), so that the mapped logic has the scan's depth of six. The function is
unchanged and the bench passes as before. The synthesized count rose from
59,404 to 61,723 cells.

Run final2-12
=============

The floorplan stage then met timing with 62 ps to spare, and the placed
block met setup. The figures before and after the fix are listed below.

================================== ============== =============
Figure                             final-12       final2-12
================================== ============== =============
Setup WNS, slow corner (ps)        -66.1          +41.8
Setup TNS, slow corner (ps)        -387.5         0
Hold WNS before hold repair (ps)   -6.7           -3.7
Standard cells (no taps)           61,472         60,782
Tap cells                          5,479          5,691
SLVT share of standard cells       6.5%           7.4%
Core (um)                          195.3 x 162.8  196.6 x 163.9
Die (um)                           199.6 x 167.1  200.9 x 168.2
Utilization after placement        53%            53%
================================== ============== =============

Not checked here: clock tree, hold repair, routing and extraction, so these
slacks will move. The run ``trial-16`` at 16 lanes had placed at -38 ps with
the same escape unit, so the size of the miss depends on placement.
