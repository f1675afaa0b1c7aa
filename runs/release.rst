.. ------------------------------------------------------------------
.. release.rst  Release 1.0 run of the jsi block
.. ------------------------------------------------------------------

=================
Release 1.0 run
=================

1 Run
=====

Release 1.0 rests on run ``pass3``. A clean clone of commit 435dd5f was
made in a folder of its own, with no build folder, and the README's
commands were run there as a new user would run them, at the default of 8
threads. The steps, their wall times and their verdicts are listed below.

====  ===============================================  ===========  ==========================================
Step  Command                                          Wall time    Result
====  ===============================================  ===========  ==========================================
1     ``make signoff``                                 2 h 32 min   GDS built; SIGNOFF FAIL (24 passed; failed:
                                                                    drc, electrical, record; open: slack,
                                                                    clocks); ``make check-scan`` passed;
                                                                    ``make check-own`` failed on
                                                                    ``check-rc-correlation`` only
2     ``signoff run signoff/jsi.toml --record``        28 min       SIGNOFF OPEN (25 passed; open: drc,
                                                                    slack, clocks)
3     ``signoff run signoff/jsi.toml --release``       35 min       SIGNOFF FAIL (26 passed; failed: drc,
                                                                    slack, clocks)
====  ===============================================  ===========  ==========================================

Between steps 1 and 2 the open rows of ``signoff/pending`` were brought up
to date in the clone: electrical passed, so its row went, and the one DRC
marker got a row. Step 2 wrote ``runs/signoff.csv`` with the figures of
``pass3``, and step 3 ran with both files, so its record check passed. No
file that the flow reads changed between the steps. The commits after
435dd5f change only the routed ECO, the views, the clock tree picture and
the records, none of which ``make signoff`` runs, so the release commit
builds the same block. The peak memory of step 1 was 28.1 GB.

The release bars leave nothing open, so the release run ends in SIGNOFF
FAIL on the three checks that the recorded run lists as open:

::

  SIGNOFF FAIL jsi (not signed off): 26 passed; failed: drc, slack, clocks;
  not applicable: lock, frozen, antenna, rebuilt, levels

The lock check reads not applicable in a clone that has no copy of the
locked limits beside it. It passed in the project's own folder on the release
commit (``signoff run signoff/jsi.toml --only lock``).

2 Open at release
=================

The open items at release, each with its figure, are listed below. The
causes are given in ``runs/signoff.rst``, ``runs/clock_tree.rst`` and
``runs/eco.rst``.

======================  ==================================================
Item                    Figure of ``pass3``
======================  ==================================================
slack, setup            -16.2 ps at func SS, 33 endpoints, TNS -0.26 ns
slack, hold             -20.2 ps at SS, -9.0 ps at TT, -5.7 ps at FF, one
                        shift hop, both modes
clocks, pin slew        76.8 ps at TT on 25 of 11,309 pins (limit 60 ps)
drc                     1 marker of V1.S.2 at (76.57, 150.49) um
all-register skew       80.4 ps at SS (target 60 ps)
macro clock lead        1.2 ps at SS (planned about 20 ps)
cells                   78,195 placed standard cells (corrected plan about
                        66,000)
rc_correlation          49.2% of nets within 10% (target 95%)
routed ECO              repair to -8.2 ps, routing left 2,074 violations
======================  ==================================================

Figures that rest on the typical-only SRAM models (macro timing with its
10% derate, macro power and so the IR drop) are estimates.

3 Views
=======

After the release run, ``make views`` and ``make check-views`` ran on the
release block from the project's folder at commit 7790370, whose view
scripts differ from 435dd5f (``runs/views.rst``). The 19 view files were
built, and all 14 checks passed. The netlist, SPEF and SDC gave the sign-off
WNS of every mode and corner within 0.1 ps, for example setup -16.2 ps and
hold -20.2 ps at func SS.

4 Not run
=========

No ECO result exists for the release block. The README's commands other than those above (``make ci``,
``make check-own-bad``, ``make check-scan-bad``, ``make check-tech``) were
run by CI on clean clones of later commits, not in the release clone.
