.. ------------------------------------------------------------------
.. route.rst  Global and detailed routing of the first full pass
.. ------------------------------------------------------------------

==========================
Routing of the first pass
==========================

Run ``pass1`` took the tree database of ``pass1-cts2`` (``runs/clock_tree.rst``)
through global routing, detailed routing, fill and GDS with the project's
flow at 8 threads (``make stage``, one ORFS step at a time, a database saved
after each). Signals use M2 to M7 and the tree's nets M4 and above.

Global routing
==============

Global routing ended with no overflow on any layer after the router's extra
iterations, so detailed routing was started.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              634246        224228           35.35%             0 /  0 /  0
  M3              862497        318232           36.90%             0 /  0 /  0
  M4              663377        128358           19.35%             0 /  0 /  0
  M5              729090        138044           18.93%             0 /  0 /  0
  M6              542059        102997           19.00%             0 /  0 /  0
  M7              580321         15747            2.71%             0 /  0 /  0
  Total          4011590        927606           23.12%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 661815 um

Repair at global routing (15 ps setup and 10 ps hold margin) found 365
setup and 182 hold endpoints inside the margins, inserted 41 buffers and
233 hold buffers and resized 214 cells. The hook then printed:

::

  [INFO FLW-0980] global-route setup WNS 9.4 ps
  [INFO FLW-0981] global-route hold WNS 10.0 ps

The kit has no antenna diode (``GRT-0246``), and the antenna check after
global routing found no violation. The stage took 35 minutes, most of it in
the router's pin access and the antenna repair loop.

Detailed routing
================

Detailed routing took 87 minutes (5,198 s) and reached zero violations in
the sixth iteration, from 25,494 after the first pass. End-of-line keep-out
on M2 was the largest class throughout:

::

  [INFO DRT-0199]   Number of violations = 25494.
  [INFO DRT-0199]   Number of violations = 3504.
  [INFO DRT-0199]   Number of violations = 2912.
  eolKeepOut           0    924      0    180      0    206      0     27      0      0
  [INFO DRT-0199]   Number of violations = 0.

The router's peak memory was 26 GB at 8 threads.
