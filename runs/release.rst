.. ------------------------------------------------------------------
.. release.rst  Release 1.1 run of the jsi block
.. ------------------------------------------------------------------

=================
Release 1.1 run
=================

1 Run
=====

Release 1.1 rests on run ``pass5``. A clean clone of commit 6a9b208 was
made in a folder of its own, with an empty build folder, and the README's
commands were run there at the default of 8 threads. The run started at
05:58 UTC, one hour into a session on a machine with 15 cores and 47 GB.
The pending list was committed before the run and was not edited by hand
in the clone.

====  ===============================================  ===========  ==========================================
Step  Command                                          Wall time    Result
====  ===============================================  ===========  ==========================================
1     ``make signoff``                                 2 h 54 min  GDS built; ECO stopped (FLW-0976); SIGNOFF FAIL (26 passed; failed: electrical, record; open: slack); check-scan passed; check-own failed on check-rc-correlation only
2     ``signoff run signoff/jsi.toml --record``        17 min   SIGNOFF FAIL (26 passed; failed: electrical; open: slack)
3     ``signoff run signoff/jsi.toml --release``       17 min   SIGNOFF FAIL (27 passed; failed: slack, electrical)
====  ===============================================  ===========  ==========================================

Machine load during step 1, sampled every 5 minutes (1-minute load average
and memory in use): median 7.3, at most 14.8, memory in use at most 37 GB. No other job ran beside it except a CI run of
commit 6a9b208 from 06:59 to 07:15 and an ECO trial on ``pass4``, which the
machine's memory guard stopped at 06:48 when the release run's detailed
routing began (``runs/eco.rst``, section 9). Step 1 took 37.0 GB at its
peak, in the ECO's detailed routing.

``make signoff`` now runs, after the flow to GDS: the sign-off command's
extraction alone (``make eco-parasitics``, ``--only parasitics``), the routed
ECO on those parasitics (``make eco``), the picture, ``signoff run`` and the
project's own checks. Its own ``signoff run`` fails the record check, since
``runs/signoff.csv`` held the figures of ``pass3`` until step 2 wrote those
of ``pass5``. ``make check-own`` writes its own rows of ``signoff/pending``
(the capacitance correlation) in the clone, and those rows are the only
change to a committed file between the steps; the sign-off command does not
judge them.

The recorded run wrote ``runs/signoff.csv`` with the figures of ``pass5``.
Its verdict line::

  SIGNOFF FAIL jsi (not signed off): 26 passed; failed: electrical; open: slack;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

and the release run's::

  SIGNOFF FAIL jsi (not signed off): 27 passed; failed: slack, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels

The lock check reads not applicable in a clone that has no copy of the
locked limits beside it.

2 Open at release
=================

======================  ==================================================
Item                    Figure of ``pass5``
======================  ==================================================
slack, setup            -5.3 ps at func SS, 7 endpoints, TNS -21.6 ps, from
                        ``m_axis_tready`` (listed)
electrical, slew        332 ps on 4 pins of one net, limit 320 ps (not
                        listed: the row was dropped before the run on the
                        expectation that the ECO would repair it)
routed ECO              stopped on DRT-1231 in routing iteration 2
all-register skew       95.2 ps at SS (target 60 ps)
macro clock lead        9.5 ps at SS (planned about 20 ps)
cells                   76,397 placed standard cells (corrected plan about
                        66,000)
rc_correlation          47.8% of nets within 10% (target 95%)
======================  ==================================================

Hold met at every corner (+12.8 ps SS, +9.3 ps TT, +4.1 ps FF), clock pin
slew 57.5 ps at TT, port skew 22.7 ps at SS, IR drop 1.66% (VDD) and 1.60%
(VSS), DRC 0 judged markers in the deck's draw of 72 of 357 windows. Figures
that rest on the typical-only SRAM models are estimates.

3 Views
=======

After the release run, ``make views`` (9 min 42 s) and ``make check-views``
(1 min 42 s) ran in the release clone on the release block. All checks
passed; ``make check-views-bad`` was not run on this block.

4 Not run
=========

The README's commands other than those above (``make ci``,
``make check-own-bad``, ``make check-scan-bad``, ``make check-tech``) were
run by CI on clean clones of the release commit and later ones, not in the
release clone.
