.. ------------------------------------------------------------------
.. release.rst  Release runs of the jsi block
.. ------------------------------------------------------------------

==============
Release runs
==============

Sections 1 to 4 are the run of release 1.2, sections 5 to 7 the attempts
and the trial that led to release 1.3, section 8 the run of release 1.3,
section 9 the run of release 1.4, and section 10 the run of release 1.5,
the current release.

1 Run
=====

Release 1.2 rests on run ``pass8``. A clean clone of commit 632da11 was
made in a folder of its own, with an empty build folder, and
``make signoff`` ran there at the default of 8 threads. The run started at
18:07 UTC, about one and a half hours into a session, on a machine with 15
cores and 47 GB. The pending list of commit 632da11 named two expected
misses: setup at func SS (from the routed trial ``pass6``) and clock pin
slew at TT.

``make signoff``'s own sign-off run met setup at every corner, so nothing
failed under the setup row, and the sign-off command fails such a row. The
row was removed in commit b2ebf7c, which differs from 632da11 only in
``signoff/pending`` and ``runs/runs.rst``, neither an input of the build
or of the sign-off checks' designs. The clone was then brought to commit
b2ebf7c (its files written by ``make check-own`` and ``make picture`` were
saved and set back first), and ``--record`` and ``--release`` ran on the
block that ``make signoff`` built, without building it again. Release 1.2
is commit b2ebf7c.

====  ===============================================  ===========  ==========================================
Step  Command                                          Wall time    Result
====  ===============================================  ===========  ==========================================
1     ``make signoff`` (commit 632da11)                3 h 00 min   GDS built; ECO completed (routing clean); SIGNOFF FAIL (27 passed; failed: slack, on the pending row alone; open: clocks); check-scan passed; check-own failed on check-rc-correlation only
2     ``signoff run signoff/jsi.toml --record``        17 min       SIGNOFF OPEN (27 passed; open: clocks)
3     ``signoff run signoff/jsi.toml --release``       19 min       SIGNOFF FAIL (28 passed; failed: clocks, the listed slew, which the release bars do not allow open)
====  ===============================================  ===========  ==========================================

Machine load during step 1, sampled every 5 minutes (1-minute load average
and memory in use): median 6.4, at most 14.8, memory in use at most 33 GB.
A CI run of commit 632da11 (18:08 to 18:22) and two short database reads
(about 18:30) ran beside it, and nothing else. The largest process of
step 1 took 34.1 GB (maximum resident set); the ECO's detailed router
reported a peak of 33.3 GB.

Step 1 in detail:

- Up to placement the cells, their masters and places equal those of
  ``pass5``. The tree stage delayed 243 port capture registers behind 55
  buffers (latest 24.7 ps after the mean at the tree's estimate);
  post-CTS setup -12.0 ps, hold +12.9 ps; global route +2.1 ps setup,
  +9.9 ps hold, no overflow.
- Detailed routing ended with 0 violations.
- The ECO read the sign-off command's extraction (``make eco-parasitics``):
  setup -3.1 ps, TNS -8.4 ps, hold +2.4 ps before it (its own view, test
  pins free). It put back one port skew group (3 registers of leaf 209,
  43.8 ps after the mean of 447.9 ps), then repaired in one round to
  +8.4 ps setup and +3.6 ps hold: 1 cell added, 1 removed, 3 resized, 6
  pins moved to another net. 77,694 nets kept their wires and 15 were
  routed again (2 added, 10 resized, 1 removed, 5 pins); the router's
  violations by iteration were 654, 567, 567, 4 and 0 (41 min, 33.3 GB).

The recorded run wrote ``runs/signoff.csv`` with the figures of ``pass8``.
Its verdict line::

  SIGNOFF OPEN jsi (not signed off): 27 passed; open: clocks;
  not applicable: lock, frozen, antenna, rebuilt, levels, record

and the release run's::

  SIGNOFF FAIL jsi (not signed off): 28 passed; failed: clocks;
  not applicable: lock, frozen, antenna, rebuilt, levels

The lock check reads not applicable in a clone that has no copy of the
locked limits beside it.

2 Open at release
=================

======================  ==================================================
Item                    Figure of ``pass8``
======================  ==================================================
clocks, slew            67.7 ps at TT on 6 of 11,309 clock pins, limit
                        60 ps (listed): one tape packer gate copy 26 um
                        from its registers
all-register skew       79.8 ps at SS (target 60 ps)
macro clock lead        8.1 ps at SS (planned about 20 ps)
cells                   76,644 placed standard cells (corrected plan about
                        66,000)
rc_correlation          48.1% of nets within 10% (target 95%)
======================  ==================================================

Setup met at every corner (func SS +4.4 ps, TT +133.7 ps, FF +183.2 ps;
shift +5.28 ns at SS), hold met at every corner (+13.3 ps SS, +9.6 ps TT,
+3.6 ps FF), port register skew 38.7 ps at SS against 45.5 ps, slew
281 ps worst against 320 ps, IR drop 1.65% (VDD) and 1.60% (VSS), DRC 0
judged markers in the deck's draw of 72 of 357 windows. Figures that rest
on the typical-only SRAM models are estimates.

3 Views
=======

After step 2, ``make views`` (13 min 1 s) and ``make check-views``
(7 min 35 s) ran in the release clone on the release block, beside step 3
and the clock figures, so both took longer than on an idle machine. All 14
checks passed; ``make check-views-bad`` was not run on this block.

4 Not run
=========

The README's commands other than those above (``make ci``,
``make check-own-bad``, ``make check-scan-bad``, ``make check-tech``) were
run by CI on clean clones of commit 632da11 and later ones, not in the
release clone.

5 Release 1.3 attempt, run pass10 (stopped)
============================================

Release 1.3 is to rest on the flow of commit fdd7fd8, whose tree step
places the gate copies by their registers (``runs/clock_tree.rst``, "Gate
copies by their registers"). A clean clone of fdd7fd8 was made beside the
locked limits, so that the lock check can run (``signoff lock`` read LOCK
PASS there), with an empty build folder, and ``make signoff`` started at
00:08 UTC, about 1 h 45 min into a session, at 8 threads. The pending list
of fdd7fd8 names only the own-script rows ``cells`` and
``rc_correlation``. CI passed on a clean clone of fdd7fd8 (902 s) beside
it.

- Up to placement the block equals ``pass8`` (the same ``3_place.odb``).
- Tree: 107 gate copies changed, 80 cells added, 1,318 balancing buffers,
  243 port capture registers behind 55 buffers; post-CTS setup -12.1 ps,
  hold +7.9 ps (the figures of trial ``pass9e``).
- Global route: setup +13.3 ps, hold +9.6 ps, no overflow. On a separate
  estimate of its database with the kit's TT Liberty, the worst register
  clock pin slew is 44.1 ps (no pin over 55 ps) and no gate copy stands
  more than 10.0 um from its registers' centre.
- Detailed routing: 0 violations (62.8 min).
- On the routed block before the ECO, with the sign-off command's TT
  extraction (``make eco-parasitics``) read in OpenROAD with the kit's TT
  Liberty and the functional constraints: worst register clock pin slew
  44.5 ps at TT, at an SRAM's read clock pin, 0 of 11,321 pins over 55 ps
  (``pass8``: 67.7 ps on 6 pins at sign-off); hold +7.2 ps at TT and
  -1.9 ps at FF. That reading is the project's, not the sign-off
  command's. Its setup figure is not quoted, since the constraints were
  read before the parasitics there, which moves the port budgets.
- The routed ECO repaired hold (+3.1 ps in its view, 5 cells added) and
  then took the ``DRT-1231`` branch for the first time; its second routing
  attempt began with 26,081 violations and ended after iteration 16 with
  495 Metal Spacing markers on M1 and M2, mostly between clock wires of
  the tree and supply rails, so the stage stopped with ``FLW-0997`` and
  wrote no database (``runs/eco.rst``, section 14). ``make signoff`` went
  on with the block as routed before the ECO, whose hold at FF the ECO
  had read at -1.9 ps, and began its own sign-off run of that block at
  about 03:58 UTC.

That sign-off run (of the block before the ECO) ended SIGNOFF FAIL, 29
passed; failed: slack; the lock check passed (2 of 2 items). Its only
misses are hold at FF in both modes, -1.9 ps on 2 of 25,389 endpoints
(``u_tape_buffer.read_pointer[3]`` into an SRAM read address), which the
ECO had repaired in its own view before its routing failed. The clocks
check passed 16 of 16 items: clock pin slew at TT 44.1 ps, 0 of 11,309
pins over 60 ps (``pass8``: 67.7 ps on 6 pins), port register skew
28.2 ps at SS. Setup: func +7.1 ps SS, +136.1 ps TT, +187.6 ps FF; shift
+5.28 ns SS. Hold: +2.5 ps SS, +7.0 ps TT, -1.9 ps FF. IR drop VDD 2.05%,
VSS 1.72%. Placed cells 77,059. DRC passed in the sign-off draw.

The session's time for runs ran out during the project's own checks that
follow, about 4 h 10 min after ``make signoff`` started, and the run was
stopped there. ``--record``, ``--release``, the DRC seeds and the views
were not run, and release 1.2 stays the current release.

6 Release 1.3 attempt, run pass11
=================================

The second attempt at release 1.3 rests on commit 53fbeb7, which changes
only the routed ECO (``runs/eco.rst``, section 15) against fdd7fd8. A
clean clone of 53fbeb7 was made beside the locked limits with an empty
build folder, and ``make signoff`` started at 04:36 UTC, 8 minutes into a
session, at 8 threads. CI passed on a clean clone of 53fbeb7 (835 s)
beside it. The pending list names only ``cells`` and ``rc_correlation``.

- Every stage up to the ECO gave ``pass10``'s figures again: global route
  +13.3 ps setup; detailed routing 25,439, 4,420, 3,539, 180, 5 and 0
  violations, as in ``pass10``; the ECO's repair read -1.9 ps of hold
  before and +3.1 ps after, with the same 5 cells added and 10 nets to
  route again.
- The ECO extended the split ends of 11 nets, all on GCell lines 7k+2,
  ``_009830_`` among them. Routing went 510, 495, 495, 9, 1, 1 and 0
  violations in iterations 0 to 6, with no ``DRT-1231`` (39 min, 34.0 GB
  peak). So the router's stop of ``pass10`` is gone, and the 495 markers
  of the INCR iterations cleared in iteration 3, as in the ECO of
  ``pass8``.
- ``design_is_routed`` then failed, and the stage stopped with
  ``FLW-0998`` and wrote nothing. The check named no net, since the stage
  called it without ``-verbose``.
- ``make signoff`` went on with the block as routed before the ECO, which
  is ``pass10``'s block: its sign-off run ended SIGNOFF FAIL, 29 passed;
  failed: slack, with the figures of section 5 (hold at FF -1.9 ps on 2
  endpoints; clock pin slew at TT 44.1 ps; lock check passed).
- The project's own checks: four-state, SLVT share, WNS correlation
  (post-CTS -19.2 ps and global route +6.2 ps from sign-off, limit 25 ps),
  figures and the scan flush passed; the capacitance correlation failed as
  listed (47.3% of 8,411 nets within 10%, limit 95%).
- ``make signoff`` took 2 h 48 min 48 s (34.8 GB maximum resident set) and
  exited with status 2.

``--record`` and ``--release`` were not run on this block, since it is
the block of section 5 and its sign-off run had failed slack; the machine's
memory went to the ECO trial below. DRC seeds and views were not run on
it either.

7 Trial eco-pass11: the ECO of commit e4a7975 on the block of pass11
=====================================================================

This is a trial, not a release: the block was not built by one
``make signoff`` from a clean clone of one commit. ``make eco`` of commit
e4a7975 ran at 8 threads in a clone of its own on a copy of the results
of ``pass11`` (its ``5_route.odb`` is byte for byte the block before the
ECO) with ``pass11``'s sign-off extraction, and then
``signoff run signoff/jsi.toml`` ran there (18 min 11 s). That folder is
not beside the locked limits, so the lock check read not applicable.

- ECO (``runs/eco.rst``, section 16): hold -1.9 ps before repair and
  +3.1 ps after, 5 cells added, 5 pins moved, 10 nets routed again, split
  ends of 11 nets extended, 3 nets given guides of their own; routing 510,
  495, 495, 9, 1, 1 and 0 violations, clean after 1 attempt (2,041 s);
  ``make eco`` with fill, reports and GDS took 41 min 22 s.
- Sign-off: **SIGNOFF PASS, 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels.**

=====  ======  ===================  ==================  =================
Mode   Corner  Setup WNS            Setup TNS           Hold WNS
=====  ======  ===================  ==================  =================
func   SS      +7.3 ps              0                   +7.1 ps
func   TT      +135.3 ps            0                   +6.5 ps
func   FF      +186.6 ps            0                   +2.8 ps
shift  SS      +5.28 ns             0                   +7.1 ps
shift  TT      +5.51 ns             0                   +6.5 ps
shift  FF      +5.64 ns             0                   +2.8 ps
=====  ======  ===================  ==================  =================

TNS is 0 wherever setup WNS is positive. Clock pin slew at TT 44.1 ps, 0
of 11,309 pins over 60 ps; port register skew 28.2 ps at SS, 25.3 ps at
TT, 23.8 ps at FF; slew 277 ps worst at SS; IR drop VDD 2.05%, VSS 1.72%;
placed cells 77,064; DRC: 0 judged markers in the sign-off draw (72 of 357
windows, 36,590 stock markers), and the seeds of ``runs/drc.rst``,
section 12.

A ``make signoff`` of a later commit from a clean clone repeats this
block only if every stage repeats as ``pass11`` repeated ``pass10``; that
is expected, not shown.

8 Release 1.3, run pass12
=========================

Release 1.3 is commit dffbd25 and rests on run ``pass12``, the third
attempt. A clean clone of commit dffbd25 was made in a folder beside the
locked limits, so that the lock check can run, with an empty build
folder, and ``make signoff`` ran there at the default of 8 threads. It
started at 10:19 UTC, at the beginning of a session, on a machine with 15
cores and 47 GB. The pending list of commit dffbd25 names only the two
rows of the project's own scripts, ``cells`` and ``rc_correlation``.
``--record`` and ``--release`` then ran side by side in the same clone on
the block that ``make signoff`` built, without building it again, each
with an output folder of its own.

====  ===============================================  ===========  ==========================================
Step  Command                                          Wall time    Result
====  ===============================================  ===========  ==========================================
1     ``make signoff`` (commit dffbd25)                2 h 56 min   GDS built; ECO completed (routing clean after 1 attempt); **SIGNOFF PASS** (30 passed, lock passed); check-scan passed; check-own failed on check-rc-correlation only (listed), exit status 2
2     ``signoff run signoff/jsi.toml --record``        31 min 50 s  **SIGNOFF PASS** (29 passed)
3     ``signoff run signoff/jsi.toml --release``       31 min 42 s  **SIGNOFF PASS** (30 passed)
====  ===============================================  ===========  ==========================================

Steps 2 and 3 ran beside each other and beside DRC seeds 3 and 4, at a
load average of up to 37.6 on 15 cores, so they took longer than on an
idle machine (17 and 19 min in release 1.2). Machine load during step 1,
sampled every 5 minutes (1-minute load average and memory in use): median
6.9, at most 15.4, memory in use at most 33 GB; nothing else ran beside
it but a short probe of the global router (``runs/eco.rst``, section 17)
and database reads. The largest process of step 1 took 34.4 GB
(maximum resident set); the ECO's detailed router reported a peak of
33.6 GB. ``make signoff`` took 2 h 56 min 3 s in all.

The verdict lines::

  make signoff:  SIGNOFF PASS jsi: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  --record:      SIGNOFF PASS jsi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  --release:     SIGNOFF PASS jsi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passed (2 of 2 items) in all three. The recorded run
wrote ``runs/signoff.csv`` with the figures of ``pass12``.

Step 1 in detail:

- Every stage up to the ECO repeated ``pass11``: post-CTS setup
  -12.1 ps and hold +7.9 ps; global route setup +13.3 ps, hold +9.6 ps,
  no overflow; detailed routing 25,439 violations at the first iteration
  and 0 at the end.
- The ECO (``runs/eco.rst``, sections 16 and 17) read the sign-off
  command's extraction: setup +7.1 ps, hold -1.9 ps before it. It added 5
  hold buffers and moved 5 pins (0 removed, 0 resized, 0 VT swaps), to
  hold +3.1 ps in its own view; 78,119 nets kept their wires and 10 were
  routed again; split ends of 11 nets on window edges were extended; 3
  new nets (``net24967``, ``net24968``, ``net24970``) had no global route
  and got guides of their own (``FLW-1334``). The router's violations by
  iteration were 508, 495, 495, 9, 1, 1 and 0, clean after 1 attempt
  (``FLW-0999``, 32 min 13 s of routing).
- The final DEF of ``pass12`` equals that of trial ``eco-pass11``
  (section 7) line for line, apart from lines starting with ``#`` or
  naming a date or version.

=====  ======  ===================  ==================  =================
Mode   Corner  Setup WNS            Setup TNS           Hold WNS
=====  ======  ===================  ==================  =================
func   SS      +7.3 ps              0                   +7.1 ps
func   TT      +135.3 ps            0                   +6.5 ps
func   FF      +186.6 ps            0                   +2.8 ps
shift  SS      +5.28 ns             0                   +7.1 ps
shift  TT      +5.51 ns             0                   +6.5 ps
shift  FF      +5.64 ns             0                   +2.8 ps
=====  ======  ===================  ==================  =================

Setup at func SS ends at ``u_depth_stack.stack[17]``; hold at FF ends at
a scan input of the tape packer. TNS is 0 wherever setup WNS is positive.

- Clocks: clock pin slew at TT 44.1 ps worst, 0 of 11,309 pins over
  60 ps; port register skew 28.2 ps at SS, 25.3 ps at TT and 23.8 ps at
  FF against 45.5 ps; of the 1,107 gate copies the farthest stands 10.0 um
  from its registers' centre (``u_compactor.u_stage3_gate.u_icg_leaf13``),
  none over 10 um, the widest span 25.0 um.
- ``clk`` by the clock table on the sign-off parasitics (11,082
  registers, 20 macro clock pins):

  ======  ==============  ==============  =======  ==========
  Corner  Mean insertion  Range           Spread   Macro lead
  ======  ==============  ==============  =======  ==========
  SS      421.7 ps        385.1-468.9 ps  83.8 ps  6.1 ps
  TT      315.1 ps        293.3-350.7 ps  57.4 ps  7.6 ps
  FF      257.4 ps        241.6-288.1 ps  46.5 ps  8.6 ps
  ======  ==============  ==============  =======  ==========

  ``pclk`` at SS: mean 110.2 ps, spread 2.4 ps over 227 registers.
- Slew 277 ps worst at SS against 320 ps; IR drop VDD 2.05% (14.3 mV),
  VSS 1.72% (12.1 mV) against 3%; power 160.5 mW.
- DRC: 0 router violations; 0 judged markers in the sign-off draw (72 of
  357 windows, 36,590 stock markers) and in seeds 1 to 4
  (``runs/drc.rst``, section 13).
- Placed cells: 77,064 standard cells, by master and name: logic 36,827,
  buffers and inverters 14,822, registers 11,309, hold buffers 8,371
  (1,657 on scan paths, 1,229 at macro inputs, 5,485 functional), clock
  tree 4,084, clock gates 1,107, ties 544; besides them 5,691 taps, 12
  macros and 86,573 fill cells. SLVT share 11.7% of standard cells.
- Project's own scripts (``make check-own`` and ``make check-scan`` in
  step 1): four-state reset, SLVT share, WNS correlation (post-CTS
  19.4 ps and global route 6.0 ps from sign-off, limit 25 ps) and the
  figures passed; scan shift flushed 16 chains with 11,305 flops; the
  capacitance correlation failed, 47.2% of 8,413 nets within 10%
  (median 1.017) against 95%, and is listed.

Open at release, each listed or outside the sign-off command's bars:

======================  ==================================================
Item                    Figure of ``pass12``
======================  ==================================================
all-register skew       83.8 ps at SS (target 60 ps)
macro clock lead        6.1 ps at SS (planned about 20 ps)
cells                   77,064 placed standard cells (corrected plan about
                        66,000), listed
rc_correlation          47.2% of nets within 10% (target 95%), listed
======================  ==================================================

Figures that rest on the typical-only SRAM models (macro timing, macro
power) are estimates.

9 Release 1.4, run pass13
=========================

Release 1.4 is commit ff6e494 and rests on run ``pass13``. A clean clone
of commit ff6e494 was made in a folder beside the locked limits, so that
the lock check can run, with an empty build folder, and ``make signoff``
ran there at the default of 8 threads. It started at 21:00 UTC, 48
minutes into a session, on a machine with 15 cores and 47 GB. A first
start of the same clone from commit a5aa013 at 20:14 UTC was stopped in
detailed routing, 44 minutes in, when the ECO trial ``eco-t16`` showed
that its hold margin of 5 ps would leave hold at FF under release 1.3's
figure (``runs/eco.rst``, section 19); commit ff6e494 raised the margin
to 8 ps, and the release run started again from an empty build folder.
The pending list of commit ff6e494 names one row, ``rc_correlation``.

``--record`` and then ``--release`` ran in the same clone on the block that
``make signoff`` built, without building it again, each with an output
folder of its own. In release 1.3 they ran side by side; here
``--release`` waited for ``--record``, because the ``record`` check compares
a run's figures with ``runs/signoff.csv``, which held release 1.3's
figures until ``--record`` wrote the new ones (see below).

====  ===============================================  ===========  ==========================================
Step  Command                                          Wall time    Result
====  ===============================================  ===========  ==========================================
1     ``make signoff`` (commit ff6e494)                1 h 58 min   GDS built; ECO completed (routing clean after 1 attempt); SIGNOFF FAIL (29 passed, lock passed; failed: record); check-scan passed; check-own failed on check-rc-correlation only (listed), exit status 2
2     ``signoff run signoff/jsi.toml --record``        13 min 49 s  **SIGNOFF PASS** (29 passed)
3     ``signoff run signoff/jsi.toml --release``       17 min 36 s  **SIGNOFF PASS** (30 passed, record among them)
====  ===============================================  ===========  ==========================================

``make signoff`` took 1 h 58 min 8 s (2 h 56 min in release 1.3); the
stage times of the two runs were not compared. Machine load during
step 1, sampled every 5 minutes (1-minute load average): median 7.1, at
most 14.2, memory in use at most 32 GB. The ECO trial ``eco-t16b``
(``runs/eco.rst``, section 19) and the CI run of commit ff6e494 ran beside
it. The largest process took 33.5 GB (maximum resident set).

**The record check.** Step 1's own sign-off run failed one check,
``record``, which compares a run's main figures with ``runs/signoff.csv``
within 2%. That file held the figures of release 1.3, and the new tree
lowered three of them by more than 2%: power 147.85 mW against 160.55 mW,
cell area 9,841 um2 against 10,732 um2 and wire length 557,580 um against
581,110 um. Trial ``t16`` had shown the power figure before the release
run (147.78 mW, ``runs/clock_tree.rst``, section 13.4), so the release
commit's pending list should have named ``record``; it did not, and
step 1's verdict is SIGNOFF FAIL for that reason alone. ``--record``
judges no record and writes the file; ``--release`` then compared the
block with the file that ``--record`` wrote, and its record check passed
(17 of 17 items).

The verdict lines::

  make signoff:  SIGNOFF FAIL jsi (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
  --record:      SIGNOFF PASS jsi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  --release:     SIGNOFF PASS jsi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passed (3 of 3 items, the locked bench and reference model
among the files) in all three. The recorded run wrote ``runs/signoff.csv``
with the figures of ``pass13``. DRC seeds 1 and 2 ran beside step 2, and
the views and further seeds beside step 3.

Step 1 in detail:

- Up to global route, ``pass13`` repeated trial ``t16``: the same
  placement (equal database checksums of ``3_place.odb``), post-CTS
  setup -0.8 ps and hold -49.1 ps, global route setup +13.6 ps and hold
  -0.5 ps, no overflow. Detailed routing went from 24,151 violations at
  the first iteration to 0 (2,091 s at 8 threads, 28.5 GB peak).
- The ECO (``runs/eco.rst``, section 19) read the sign-off command's
  extraction: setup +2.6 ps and hold -9.5 ps before it, as on ``t16``.
  It sized up 2 cells for setup and added 255 hold buffers at a margin of
  8 ps on 241 endpoints (0 removed, 0 VT swaps, 257 pins moved), to setup
  +11.7 ps and hold +8.0 ps in its own view; legalization moved 256 of
  257 new and resized cells, at most 17.08 um; 69,149 nets kept their
  wires and 514 were routed again, 115 of them with guides of their own
  (``FLW-1335``). The router's violations by iteration were 444, 72, 69
  and 0, clean after 1 attempt (1,135 s of routing). Its figures equal
  those of trial ``eco-t16b``, whose router ran at 6 threads.

=====  ======  ===================  ==================  =================
Mode   Corner  Setup WNS            Setup TNS           Hold WNS
=====  ======  ===================  ==================  =================
func   SS      +11.7 ps (+7.3)      0                   +27.7 ps (+7.1)
func   TT      +127.6 ps (+135.3)   0                   +15.1 ps (+6.5)
func   FF      +178.2 ps (+186.6)   0                   +6.4 ps (+2.8)
shift  SS      +5.27 ns (+5.28)     0                   +27.7 ps (+7.1)
shift  TT      +5.51 ns (+5.51)     0                   +15.1 ps (+6.5)
shift  FF      +5.64 ns (+5.64)     0                   +6.4 ps (+2.8)
=====  ======  ===================  ==================  =================

Release 1.3's figures are in parentheses. Setup at func SS ends at
``u_tape_output.keep[9]`` from the tape packer's head; at TT and FF it
ends at the read enable of a tape buffer register file from the input
port ``m_axis_tready``, 7.7 and 8.4 ps below release 1.3, because the macro
clock pins now lead the registers by about 15 ps where they led by 8 ps
(``runs/eco.rst``, section 19.2). Hold at FF ends at ``wd_in[234]`` of
the input buffer's ``u_ram_even_low``. TNS is 0 wherever setup WNS is
positive.

- Clocks: clock pin slew at TT 57.2 ps worst
  (``u_tape_packer.g_row[1].g_entry[7].entry_value[1]``), 0 of 11,309
  pins over 60 ps; port register skew 31.5 ps at SS, 25.4 ps at TT and
  22.1 ps at FF against 45.5 ps.
- ``clk`` by the clock table on the sign-off parasitics (11,082
  registers, 20 macro clock pins), release 1.3 in parentheses:

  ======  ==============  ==============  ===============  ==============
  Corner  Mean insertion  Range           Spread           Macro lead
  ======  ==============  ==============  ===============  ==============
  SS      292.2 (421.7)   276.4-325.0     48.6 ps (83.8)   16.9 ps (6.1)
  TT      219.8 (315.1)   207.4-251.4     44.0 ps (57.4)   14.9 ps (7.6)
  FF      180.6 (257.4)   169.0-211.9     42.9 ps (46.5)   14.0 ps (8.6)
  ======  ==============  ==============  ===============  ==============

  ``pclk`` at SS: mean 107.9 ps, spread 9.6 ps over 227 registers.
- Slew 281 ps worst at SS against 320 ps; IR drop VDD 1.50% (10.5 mV),
  VSS 1.60% (11.2 mV) against 3%; power 147.85 mW.
- DRC: 0 router violations; 0 judged markers in the sign-off draw (72 of
  357 windows, 36,668 stock markers); further seeds in ``runs/drc.rst``,
  section 16.
- Placed cells (``make cell-classes``): 67,484 standard cells, of which
  logic 36,828, buffers and inverters 14,720, registers 11,309, hold
  buffers 1,312, clock tree 1,861, clock gates 910 and ties 544; besides
  them 5,691 taps, 12 macros and 91,203 fill cells. Hold buffers by class
  (``checks/hold_classes.tcl``): scan 237, macro 319, functional 756.
  SLVT share 9.7% of standard cells.
- Project's own scripts (``make check-own`` and ``make check-scan`` in
  step 1): four-state reset, SLVT share, WNS correlation (post-CTS
  12.5 ps and global route 1.9 ps from sign-off, limit 25 ps) and the
  figures passed; scan shift flushed 16 chains with 11,305 flops; the
  capacitance correlation failed, 47.0% of 8,375 nets within 10% (median
  1.022) against 95%, and is listed.

10 Release 1.5, run pass15
==========================

Release 1.5 carries the three reset mends of the APB side (commit
53856c5, ``runs/bench.rst``), the stage-end WNS figures under the
sign-off mode's constraints (``runs/checks.rst``, section 5), the spare
cells and the metal-only ECO stage of trials ``s1`` and ``s2``
(``runs/spares.rst``), the routed ECO that routes again every net whose
pins changed (``runs/eco.rst``, section 24), and the tape modules'
choice by ``m_axis_tready`` last (10.1).

10.1 The m_axis_tready paths
----------------------------

``pass14`` (``make signoff`` of commit 53856c5) missed setup at func SS
by 31.9 ps on 123 endpoints as routed, and its best ECO by 15.7 to
16.7 ps, every one on a path from the input port ``m_axis_tready``
(``runs/eco.rst``, sections 23 and 24). At global route its repair
stalled at -43.8 ps, where ``pass13`` and ``s2`` had ended at +13.6 and
+12.8 ps with the same RTL of these modules. Read on ``pass14``'s global
route at SS, the worst path ran from the port through the tape output's
``beat_ready`` and the tape buffer's ``tape_idle`` into the packer's
timeout, the sum ``ready_add`` and the row comparisons, eight gates
before the fanout to the rows' registers, and its capture register sat
at the bottom of the core (y about 12 um) while the pin lies on the east
edge at y = 75 um. Synthesis maps every input as if it arrived at the
clock edge, so it had merged the late port deep into that logic.

The tape packer, tape buffer and tape output now form each next state
that follows ``m_axis_tready`` for both of its values and choose between
them last: the rows closed, the tail and the count of the packer (with
and without a timeout), the tape buffer's stored count, and the tape
output's kept lanes and last flag. The first form (commit 0ffe32c) marked
the two values as kept nets; Yosys hands a kept net to ABC as an output
only, so the choice was merged back, and on the placement the path still
ran through 11 gates at -8.1 ps (``pass14``'s placement read -15.1 ps the
same way). In commit 6f4e9cd the choice is a module of its own,
``jsi_late_select``, which synthesis maps apart (``keep_hierarchy``) and
flattens after mapping (``flow/yosys/synth.tcl``); its placement read
+41.0 ps on the worst path from the port.

Each of the three modules is proved equal to its RTL at 53856c5, register
for register (``make check-rtl-equiv``: 7,200, 2,345 and 621 points; the
packer at the top's ``TAPE_LANES`` of 12), and ``make bad-rtl-equiv``
fails on a stalled output that takes a new beat anyway. The locked
bench's 16 runs, coverage and mutants passed on the RTL of 6f4e9cd
(``signoff run --only lock,design,bench,mutants,coverage``).

10.2 Run
--------

Release 1.5 rests on run ``pass15``. A clean clone of commit 6f4e9cd was
made in a folder beside the locked limits with an empty build folder, and
``make signoff`` ran there at 8 threads from 19:47 UTC, about one hour
into a session, on a machine with 15 cores and 47 GB; the ECO run
``eco-p14c`` and a CI run shared the machine for part of it. Up to
routing:

- Synthesis: 61,887 cells (61,924 in ``pass14``), the four
  ``jsi_late_select`` instances mapped apart.
- Tree stage (21 min): post-CTS setup +2.8 ps and hold -37.6 ps in mode
  func (``FLW-0965``, ``FLW-0966``); ``pass14`` read -46.2 ps.
- Global route (19 min): setup +11.0 ps and hold +0.5 ps in mode func
  (``FLW-0980``, ``FLW-0981``), no overflow.
- Detailed route (52 min, 29.2 GB peak): 23,401 violations at the first
  iteration, 0 at the end.

``make signoff``'s extraction step (``signoff run --only parasitics``)
then failed: its pending list, that of ``eco-p14b``, still named rows for
the open nets and for setup, and on ``pass15`` nothing failed under them,
which the sign-off command fails ("nothing fails under the pending row
jsi:parasitics: remove the row"). The ECO was therefore skipped, as the
make target does when that step fails, and the sign-off run judged the
block as routed: setup func SS +3.6 ps, TT +116.3 ps, FF +169.2 ps; hold
func SS +24.0 ps, TT +9.5 ps, FF +0.3 ps; no open net; every check
passed but the four stale rows (``routing``, ``lvs``, ``parasitics``,
``slack``) and ``record`` (on its pending row).

The stale rows were removed (commit e6c3e7f), the clone was brought to
that commit, and the rest of ``make signoff`` ran on the same routed
block: extraction, then the routed ECO (``runs/eco.rst``, section 25). The
ECO read setup +3.6 ps and hold +0.3 ps before it, sized up 2 cells and
added 3 buffers for setup and 107 hold buffers, to +10.4 ps and +8.0 ps
in its own view after one round; 220 nets were routed again, clean after
1 attempt. At sign-off setup func SS read -8.4 ps on 3 endpoints: paths
from the packer's ``column[2]`` to staging registers
(``g_row[*].g_entry[10].entry_value[4]``) behind a buffer tree of 4 levels,
18.7 ps under the ECO's own view; hold FF +8.0 ps. Which of its changes
moved these paths was not traced.

So ``make signoff`` now runs the ECO only when the routed block misses
setup or hold in the sign-off command's own run: ``make eco-parasitics``
runs the checks ``parasitics`` and ``slack``, and
``flow/scripts/eco_needed.py`` decides (commit 49ab7ff; ``make
check-eco-needed`` runs it on four reports). The routed database before
the ECO (the copy of ``5_3_fillcell.odb`` that ``make eco`` had kept) was
put back as ``5_route.odb`` with ``5_1_grt.sdc`` as ``5_route.sdc``, as the
flow copies them, and ``make stage STEPS="do-finish do-gds"`` rebuilt fill,
reports and GDS from it. The clone was brought to commit 49ab7ff, and the
steps of ``make signoff`` after ``final`` ran on that block as the target
writes them.

Those steps (``make eco-parasitics``, the ECO's choice, ``make picture``,
the sign-off run, ``make check-own`` and ``make check-scan``) gave:

- ``eco-parasitics``: ``parasitics`` and ``slack`` passed (setup +3.6 ps,
  hold +0.3 ps, the same figures as the first sign-off run of this
  block), and ``eco_needed.py`` ended "the routed block passes slack
  (setup 0.003621 ns, hold 0.000323 ns): no ECO".
- The sign-off run: SIGNOFF OPEN, 29 passed, the lock check among them;
  open: ``record`` alone, on its pending row (``runs/signoff.csv`` held
  release 1.4's figures, and ``excepted_endpoints`` read 732 against 660).
- ``check-own``: four-state reset, SLVT share (10.1%), WNS correlation
  (post-CTS +2.8 ps and global route +11.0 ps against sign-off +3.6 ps,
  gaps 0.8 and 7.4 ps), figures, spare cells (14 checks) and the RTL
  proofs passed; the capacitance correlation failed, 47.0% against 95%
  (listed). ``check-scan`` flushed 16 chains.

=====  ======  ===================  ==================  =================
Mode   Corner  Setup WNS            Setup TNS           Hold WNS
=====  ======  ===================  ==================  =================
func   SS      +3.6 ps (+11.7)      0                   +24.0 ps (+27.7)
func   TT      +116.3 ps (+127.6)   0                   +9.5 ps (+15.1)
func   FF      +169.2 ps (+178.2)   0                   +0.3 ps (+6.4)
shift  SS      +5.31 ns (+5.27)     0                   +24.0 ps (+27.7)
shift  TT      +5.52 ns (+5.51)     0                   +9.5 ps (+15.1)
shift  FF      +5.64 ns (+5.64)     0                   +0.3 ps (+6.4)
=====  ======  ===================  ==================  =================

Release 1.4's figures are in parentheses. Setup at func SS ends at
``u_compactor.pass_code[6]`` from ``c2_group_offset[43]``; the worst path
from ``m_axis_tready`` reads +14.3 ps (``row_error_offset``), against
-31.9 ps on ``pass14``. Hold at FF ends at the write data of tape buffer
register file ``g_macro[3]`` from the packer's staging register
``g_row[1].g_entry[7].entry_value[1]``.

- Clocks (clock table on the sign-off parasitics, 11,082 registers and 20
  macro clock pins): ``clk`` mean 291.0 / 219.0 / 180.0 ps, spread 56.5 /
  48.9 / 44.9 ps and macro lead 19.1 / 15.9 / 14.5 ps at SS / TT / FF;
  ``pclk`` spread 6.2 ps at SS. Worst clock pin slew at TT 25.3 ps; port
  register skew 25.0 / 22.5 / 22.4 ps against 45.5 ps.
- Slew 278 ps worst at SS against 320 ps; IR drop VDD 1.49%, VSS 1.60%;
  power 147.50 mW (clock network 18.93 mW, registers 14.30 mW, logic
  9.18 mW, hold buffers 0.18 mW, spares 0.001 mW, macros 60.91 + 44.00 mW).
- Placed cells (``make cell-classes``): 68,507 standard cells, of which
  logic 36,837, buffers and inverters 15,207, registers 11,309, clock tree
  1,698, clock gates 877, hold buffers 784, ties 544 and spares 1,251;
  besides them 5,691 taps, 12 macros and 91,517 fill cells. Hold buffers by
  class (``checks/hold_classes.tcl``): scan 138, macro 15, functional 631.
- DRC: 0 router violations and 0 judged markers in the sign-off draw.

The clock table, cell classes, hold classes and power groups ran with the
commands of section 9 and ``runs/clock_tree.rst``, section 14, on this
block; the power groups read the sign-off run's power inputs at TT.

10.3 Steps and verdicts
-----------------------

All steps ran in the release clone at 8 threads; the wall times are those
of this session.

====  ===============================================  ===========  ==========================================
Step  Command                                          Wall time    Result
====  ===============================================  ===========  ==========================================
1     ``make signoff`` (commit 6f4e9cd)                2 h 18 min   routed block, 0 router violations; extraction step failed on stale pending rows, ECO skipped; SIGNOFF FAIL (25 passed; failed: routing, lvs, parasitics, slack, each on a stale row alone; open: record); stopped in ``check-own``
2     The steps after ``final`` at commit e6c3e7f      59 min       ``eco-p15``: ECO completed, clean after 1 attempt; SIGNOFF FAIL (28 passed; failed: slack, setup func SS -8.4 ps; open: record); stopped in ``check-own``
3     Block before the ECO put back, ``do-finish``,    7 min        fill, reports and GDS of the routed block
      ``do-gds``
4     The steps after ``final`` at commit 49ab7ff      28 min       no ECO (slack passed); SIGNOFF OPEN (29 passed, lock passed; open: record); check-own failed on check-rc-correlation only (listed); check-scan passed
5     ``signoff run signoff/jsi.toml --record``        17 min       SIGNOFF FAIL (29 passed; failed: record, on its pending row, which ``--record`` does not judge); wrote ``runs/signoff.csv`` with the figures of ``pass15``
6     ``signoff run signoff/jsi.toml --release``       21 min       **SIGNOFF PASS** (30 passed, lock and record among them)
      (commit 5fa5458, record row removed)
====  ===============================================  ===========  ==========================================

The verdict line of step 6::

  SIGNOFF PASS jsi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Commit 5fa5458 differs from 6f4e9cd in no input of the stages up to the
routed block (``flow/``, ``rtl/``, ``design.json``, ``macros/``, the
sign-off configuration): it adds ``flow/scripts/eco_needed.py`` and
changes ``Makefile``, checks, tests, documents, records and the pending
list. ``make signoff`` at commit 5fa5458 runs the stages of step 1 and the
steps of step 4; no such run was made end to end.

10.4 Not run
------------

- DRC draws beyond the sign-off draw.
- A second ``--record`` after the record row was removed; the first wrote
  the figures, and ``--release`` compared the block with them.
