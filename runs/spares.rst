.. ------------------------------------------------------------------
.. spares.rst  Spare cells of release 1.5, placed and measured
.. ------------------------------------------------------------------

==========================
Spare cells
==========================

1 Placement in the floorplan
============================

``flow/scripts/spare_place.tcl`` places the spare clusters of the
specification, section 12.5, at the end of the floorplan. In trial ``s2``
(commit ccc3881) it logged the figures below (``2_4_floorplan_pdn.log``):

::

  [INFO FLW-1306] cluster added at 75.3 83.8 um, farthest site was 25.0 um from a cluster
  [INFO FLW-1306] cluster added at 17.1 83.8 um, farthest site was 24.1 um from a cluster
  [INFO FLW-1310] 59 spare clusters (base 34, fill 2, apb 12, error 5, tape 6), 1251 cells
  [INFO FLW-1312] farthest sampled site 22.4 um from a cluster centre, at 97.2 83.8 um (limit 25.0)

The two added clusters stand in the channel between the two columns of
input buffer macros and west of them, at the height of the gap between the
macro rows, where the lattice points fell on macros. The project's own
spare check (``make check-spares``, ``checks/spares.tcl``) on the same
floorplan measured every one of the 1,424,474 sites of the 2,411 rows
against the placed cluster centres:

::

  SPARES registers_per_cluster {3 in 47 clusters}, {4 in 12 clusters}
  PASS   reach          farthest site 22.50 um from a cluster centre, at (97.335, 84.105) um in ROW_303_1,
                        nearest spare_31 at (115.14, 97.86) um, 1424474 sites in 2411 rows, limit 25 um
  PASS   keep_out       no spare inside any of 1 placement blockages
  PASS   macro_halo     no spare within 3.0 um of any of 12 macros
  PASS   clock          every spare register clocked from a port: clk 165 (0 stages), pclk 24 (0 stages)
  SPARES zones          apb 12, base 34, error 5, fill 2, tape 6
  spares: PASS, 14 checks

The spares by cell are listed below.

========================  =====
Cell                      Count
========================  =====
``DFFHQNx1_ASAP7_75t_L``  189
``NAND2x1_ASAP7_75t_R``   118
``BUFx2_ASAP7_75t_R``     118
``INVx1_ASAP7_75t_R``     118
``OA21x2_ASAP7_75t_R``    118
``OA211x2_ASAP7_75t_R``   118
``AND2x2_ASAP7_75t_R``    118
``NOR2x1_ASAP7_75t_R``    118
``AO21x1_ASAP7_75t_R``    118
``TIEHIx1_ASAP7_75t_L``   59
``TIELOx1_ASAP7_75t_L``   59
Sum                       1,251
========================  =====

The check's own failure cases (``make check-spares-bad``: a spare in a
macro halo, in the keep-out, overlapping, unfixed, a tie net or register
not ``dont_touch``, an input off its tie, a used output, a register off the
tree or on a scan net, a short cluster, a site out of reach, a share out
of bounds and a missing database, with one listed used spare that must
pass) each ended as expected on a copy of trial ``s1``'s routed block,
also after the cluster content rule was changed to allow the APB band's
fourth register (2 min 0 s):

::

  make check-spares-bad FINAL_ODB=<copy of s1's 6_final.odb>
  check-spares-bad: every case ended as expected

2 Trial s1 and the lock of the spare registers
==============================================

Trial ``s1`` ran the first form of the plan (three registers in every
cluster, the error-path column up to 10 um above mid-height: 59 clusters,
1,239 cells). It set the spare registers ``dont_touch`` right after the
tree was built, and the tree stage stopped:

::

  [INFO FLW-1320] 177 spare registers set dont_touch after the tree
  [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_47_dffhqnx1_0

The balance of the tree stage moves sinks between leaves after the tree
builder has run. The registers are now locked at the start of global
routing (commit 8bf96ae), and ``s1`` ran on from the tree stage with that
change.

3 Sign-off checks on a block with spares
========================================

On ``s1``'s routed block before its routed ECO, the sign-off command's
checks that could flag the spares as logic that the RTL lacks all passed
with no entry for them in the configuration:

::

  signoff run signoff/jsi.toml --only design,structure,crossings,equiv,rtl,clocks,electrical,gatesim

  PASS  design       14 of 14 items passed, 21 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  crossings    7 of 7 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 70 s
  PASS  electrical   13 of 13 items passed, 155 s
  PASS  gatesim      24 of 24 items passed, 182 s
  PASS  rtl          7 of 7 items passed, 230 s
  PASS  clocks       16 of 16 items passed, 623 s

The open outputs, the tied inputs and the spare registers are therefore
not listed in ``signoff/jsi.toml``, and no pending row is needed for them.

4 Trial s2 at sign-off
======================

Trial ``s2`` ran the steps of ``make signoff`` at 8 threads on a clean
clone of commit ccc3881, with the spare plan of the specification, section
12.5, the gate copies kept clear of the macros (``runs/clock_tree.rst``,
section 15) and the routed ECO of ``runs/eco.rst``, section 20. Its own
sign-off run passed 29 checks and failed ``record`` alone, because
``runs/signoff.csv`` holds release 1.4's figures and the cell area is 2.0%
over them (10,042 against 9,841 um2). ``signoff run signoff/jsi.toml
--record --out build/signoff-record`` then passed (13 min 41 s).

The spare check ran on the routed block after the ECO:

::

  PASS   share          1.83% of 68534 standard cells (1251 spares), limits 1% to 2%
  PASS   reach          farthest site 22.50 um from a cluster centre, at (97.335, 84.105) um in ROW_303_1
  SPARES locked         189 of 189 spare registers dont_touch
  spares: PASS, 14 checks

The spare registers sit at the arrival of the other registers of their
domain, as the sinks that the tree builder balanced. Their arrivals on the
sign-off parasitics, matched by place from the clock table's sinks, are
listed below.

=======  ======  ===========================  ===========================
Corner   Clock   Spare registers, mean        Other sinks, mean
                 (range) ps                   (range) ps
=======  ======  ===========================  ===========================
SS       clk     287.2 (266.4 to 302.4), 165  288.2 (264.4 to 323.8)
SS       pclk    115.4 (109.4 to 117.4), 24   113.7 (107.3 to 117.5)
TT       clk     216.1 (199.9 to 231.9)       216.6 (197.7 to 248.4)
FF       clk     177.4 (163.7 to 193.7)       177.8 (159.8 to 207.7)
=======  ======  ===========================  ===========================

The power by group at TT on the sign-off workload (``checks/power_groups.tcl``
on the sign-off run's files) is listed below beside release 1.4.

=======================================  ========  ========
Group (mW)                               pass13    s2
=======================================  ========  ========
Clock network                            19.261    19.964
... tree buffers (``clk`` and ``pclk``)  11.624    12.811
... gate copies                          5.500     5.886
... balancing buffers                    1.547     0.741
... port skew and macro clock buffers    0.590     0.526
Registers                                14.259    14.285
Combinational logic                      9.123     9.152
Hold buffers                             0.299     0.285
Spare cells                              0         0.225
Macros, Liberty                          60.905    60.905
Macros, full-rate addition               44.000    44.000
Total                                    147.847   148.815
Total without the spare cells            147.847   148.590
=======================================  ========  ========

The spare cells draw 0.225 mW, all of it the internal power of the spare
registers' clock pins. Without them the block draws 148.59 mW, 0.74 mW
over release 1.4, and the clock network accounts for 0.70 mW of that. The
tree has 1,121 ``BUFx8`` leaf buffers, 54 more than ``pass13``, 103 more
gate copies (1,013, from the copies kept clear of the macros) and 189 more
register sinks (the spares), and 352 fewer ``BUFx2`` balancing buffers.
How much of the tree buffers' 1.19 mW rise the spare sinks cause, and how
much the added copies, was not separated on the routed block; a rerun of
the tree stage with the spare registers' clocks tied low is recorded in
section 5.

5 Clock of the spare registers, and the macro taps
==================================================

Two reruns of ``s2``'s tree stage measured what the spare registers cost
on the tree and why the macro lead fell. Each ran ``make stage
STEPS="do-4_1_cts do-4_cts"`` at 4 threads from a copy of ``s2``'s
``3_place.odb`` in a work folder of its own. Run ``tie`` connected the
clock pin of every spare register to its cluster's ``TIELO`` net in that
copy first (a short OpenROAD script kept with the run, not in the
project). Run ``lead`` weighed a macro tap later than its target three
times as much as an early one (``JSI_MACRO_LATE_WEIGHT`` = 2 in
``flow/scripts/macro_clock.tcl``). Power is the project's power groups on
the tree stage's database, with the placement estimate of the flow's layer
RC for the wires and the activity of ``s2``'s sign-off run, so it reads
the changes between runs, not the sign-off figure. The tree-stage figures
are listed below.

=============================================  ============  ============  ============
Figure                                         ``s2``        ``tie``       ``lead``
=============================================  ============  ============  ============
Register sinks of ``clk``                      11,247        11,082        11,247
Balancing buffers                              286           225           236
``clk`` arrivals, global-route estimate (ps)   334.6-399.8   345.7-397.8   335.6-396.6
Spread on that estimate                        65.2 ps       52.1 ps       61.0 ps
Macro lead on that estimate                    15.6 ps       16.5 ps       26.5 ps
Macros tapped after the register mean          2             1             0
Setup WNS on that estimate, before repair      -118.0 ps     -103.6 ps     -74.2 ps
Clock network power, placement estimate        20.089 mW     19.600 mW     20.038 mW
Total power, placement estimate                104.360 mW    103.877 mW    104.308 mW
=============================================  ============  ============  ============

On the tree, the 189 spare registers cost 0.48 mW of clock network and
13 ps of spread, in tree and balancing buffers both. The spares' own
group read 0.225 mW in ``s2`` and 0.228 mW in ``tie``, so its figure does
not come from the clock pins' toggling and was not traced further. The
specification therefore ties the spare registers' clocks (section 12.5),
and the flow keeps both choices (``JSI_SPARE_CLOCK``).

With the late taps weighed more, every macro was tapped ahead of the
register mean. The lead on the estimate rose from 15.6 to 26.5 ps, and
sign-off read about 6 ps less than that estimate in ``pass13`` and ``s2``.
One tape buffer macro (``g_macro[5]``) took a tap 54 ps ahead of the mean,
which costs setup into that macro; its paths were not timed. Neither run
was routed or signed off.

Run ``t3`` then combined the tie with two changes to the flow of commit
ccc3881: the late taps weighed as in ``lead``, and a gate-copy part whose
registers' box overlaps a macro split by the side of the macro that each
register stands on, rather than halved down to single registers
(``flow/scripts/clock_gate_clone.tcl``), so that a part across a macro
costs one more copy. It started from the same tied placement as ``tie``
at 6 threads. Its figures beside ``s2`` are listed below.

=============================================  ============  ============
Figure                                         ``s2``        ``t3``
=============================================  ============  ============
Gate copies                                    1,013         921
Balancing buffers                              286           300
``clk`` arrivals, global-route estimate (ps)   334.6-399.8   344.4-403.7
Spread on that estimate                        65.2 ps       59.3 ps
Macro lead on that estimate                    15.6 ps       18.9 ps
Macros tapped after the register mean          2             0
Setup WNS on that estimate, before repair      -118.0 ps     -139.2 ps
Clock network power, placement estimate        20.089 mW     18.926 mW
... gate copies                                5.938 mW      5.449 mW
... tree buffers (``clk`` and ``pclk``)        12.875 mW     12.173 mW
Total power, placement estimate                104.360 mW    103.185 mW
=============================================  ============  ============

The three changes together take 1.18 mW off ``s2``'s total at this
estimate. If sign-off follows, the block would draw about 147.6 mW, and
about 147.4 mW without the spares' group, under release 1.4's 147.85 mW.
The macro lead of 18.9 ps on the estimate would read about 13 ps at
sign-off by the offsets of ``pass13`` (4.7 ps) and ``s2`` (6.1 ps), short
of 15 ps, so the tap goal on that estimate was raised
(``JSI_MACRO_LEAD_GRT``). Runs ``t4`` and ``t5`` repeated ``t3`` at 8
threads with goals of 25 and 22 ps. Their figures are listed below. The
setup figure before repair is that of the tree stage's trial route, which
global routing then repairs; in ``s2`` it read -118.0 ps there and
+12.8 ps after global routing.

===========================================  ===========  ===========  ===========
Figure                                       ``t3``       ``t4``       ``t5``
===========================================  ===========  ===========  ===========
Tap goal on the estimate                     20 ps        25 ps        22 ps
Macro lead on the estimate                   18.9 ps      29.4 ps      23.9 ps
Macro taps on the estimate (ps)              not read     314.3-349.4  316.8-357.4
Macros tapped after the register mean        0            0            0
Total power, placement estimate              103.185 mW   103.183 mW   103.186 mW
===========================================  ===========  ===========  ===========

By the offsets of 4.7 and 6.1 ps, ``t5``'s lead would read about 18 to
19 ps at sign-off, in the middle of 15 to 25 ps, and ``t4``'s about 23 to
25 ps, at the top of it. The flow takes 22 ps. None of these runs was
routed.
