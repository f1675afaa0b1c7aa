.. ------------------------------------------------------------------
.. ci.rst  Early sign-off and floorplan check on the CI database
.. ------------------------------------------------------------------

===============================================
Early sign-off and floorplan check (CI steps)
===============================================

``make ci`` was run on a clean clone of commit 05db9e8 with the CI
environment (empty home folder, ``CI=true``). The bench, mutants and the flow
through global placement passed. The early sign-off then failed on its sdc
check, because no budget entry of the configuration covered the shift mode.

::

  SIGNOFF FAIL jsi (not signed off): 3 passed; failed: sdc

Commit 2b87f36 added the shift-mode budgets (4.0 ns each way of the 10 ns
shift clock) and the func-mode budgets of the scan ports. The two remaining
steps were run again on the same global-placement database.

::

  PASS  placement    2 of 2 items passed, 11 s
  PASS  constrained  19 of 19 items passed, 100 s
  PASS  exceptions   3 of 3 items passed, 100 s
  PASS  sdc          21 of 21 items passed, 102 s
  SIGNOFF PARTIAL jsi (not signed off): 4 passed

  PASS         utilization        53.4% of the core (52 to 65), 0 unplaced
  PASS         aspect             core 196.61 x 163.89 um, aspect 1.200 (1.15 to 1.25)
  PASS         keep-out           180.93 148.21 to 200.93 168.21 um: no cell, row, pin or M1 to M7 shape, M1 to M7 obstructed
  PASS         pin-sides          west 579, east 579 (below the keep-out), south 124
  PASS         macros             input buffer 2x2, west column MY, channel 25.0 um; tape buffer 2x4 facing a shared channel
  PASS         routing-layers     signals M2 to M7, supply pins on M9, M8 and M9 for supplies only
  NOT CHECKED  scan-chains        chains are not stitched yet: no scan_in port drives a cell (11305 scan flops)

The scan chain item is not checked until the chains are stitched, and it is
listed in ``signoff/pending``. The floorplan check was seen to fail on a
database with one pin moved to the west edge (pin sides, exit code 1). The
flow's gates were each seen to stop a run on one planted fault: a misspelt
port in the SDC, a removed output delay, a macro moved by 1 nm and a tap cell
with its supply disconnected. Those trials ran on a small stand-in netlist in
a scratch area and are not part of CI.

CI run of the first full pass
=============================

``.ci/run`` was run on a clean clone of commit 49f2a2f with an empty home
folder and ``CI=true``. It passed in 17 minutes (16 m 51 s wall, 8
threads), with coverage now among the function checks and the outline fixed
in the flow's configuration.

::

  PASS  coverage     3 of 3 items passed, 59 s
  PASS  bench        16 of 16 items passed, 59 s
  PASS  mutants      2 of 2 items passed, 220 s
  PASS  sdc          21 of 21 items passed, 74 s
  ci: 4 passed, 0 failed

Since then the floorplan check traces the scan chains. The chains are
stitched before the clock tree, which CI does not reach, so in CI the item
still reads NOT CHECKED. On the tree database of run ``pass1`` it passed,
and with one scan input cut it failed:

::

  PASS         scan-chains        16 chains, 11301 flops (223 to 739 each), one clock each, 4 reset synchronizer flops out
  FAIL         scan-chains        {chain 7 breaks after u_tape_packer.g_row\[1\].g_entry\[11\].entry_value\[11\]$_DFF_P_ (0 scan loads)} ...

CI run of the second pass
=========================

``make ci`` now also runs the technology set-up check (``ci-tech``), and the
floorplan check reads a copy of the placed database on which
``flow/scripts/ci_stitch.tcl`` has stitched the chains, so the scan-chain
item is judged in CI. ``.ci/run`` installs ``strace``, which the set-up
check traces with. It was run on a clean clone of commit 4d71c96 with an
empty home folder and ``CI=true``, at a lowered priority beside other runs,
and passed in 12 minutes 26 seconds:

::

  PASS         scan-chains        16 chains, 11305 flops (225 to 739 each), one clock each, every scan flop chained
  ci: 5 passed, 0 failed

The two bad copies of the set-up check failed as expected in the same run
(``tech_setup: FAIL`` on a copy that reads the design and on one whose
output differs).

CI runs of release 1.4
======================

``.ci/run`` passed on clean clones of the release commit ff6e494 (767 s,
beside the release run ``pass13`` and an ECO trial) and of commit 5879c42
(989 s, beside DRC seeds). One earlier run on commit 5879c42, also beside
DRC seeds, failed after 50 s in the sign-off command's ``mutants`` check,
which could not start its bench:

::

  ERROR mutants      0 of 1 items passed, 48 s
          error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=max_length.sh: Text file busy

The script is one that the sign-off command writes and then executes;
``ETXTBSY`` is what the kernel returns when a file is executed while it is
open for writing. Why it was open was not traced. Nothing in the project
writes the file. The same commit passed the check on the
next run, 2 of 2 items. The failure is listed as an intermittent fault of
the sign-off command under load; it was seen once and not reproduced.

CI runs during release 1.5
==========================

``.ci/run`` passed on a clean clone of commit 69ed071 (888 s, beside a
tree-stage trial at 8 threads), the commit that holds the spare cells, the
metal-only ECO stage and the flow changes after trial ``s2``. Its
placement through global placement carried the spare clusters, and its
early sign-off and floorplan check passed on them.

It passed again on a clean clone of commit 491d0b7 (764 s), after the
macro tap aim changed in the flow.

CI runs during the reset mends
==============================

``.ci/run`` passed on a clean clone of commit 0075aac (1,216 s), the first
with ``ci-stream-reset``, while the tree stage of ``pass14`` ran beside it
at 8 threads. It passed again on a clean clone of commit cdd086a (1,325 s,
beside the sign-off run of ``eco-p14``), whose flow holds the changed ECO.
It passed on a clean clone of commit 4320475 (1,333 s), whose ECO swaps no
pins, beside that ECO's run on ``pass14``'s block. The commits after
4320475 change records, documents, the pending list and one comment in
the ECO script only.

It passed on a clean clone of commit 3ae4d6a (1,373 s), the first with
``ci-eco-nets`` (seven targets) and the RTL of the tape modules with
``jsi_late_select``, while detailed routing of ``pass15`` ran beside it at
8 threads.

CI runs during release 1.5
==========================

``.ci/run`` passed on a clean clone of commit 5fa5458 (1,554 s), the
release commit, with ``check-eco-needed`` in ``ci-eco-nets``, while
``--release`` and the hand-off views of ``pass15`` ran beside it. The
commits after 5fa5458 change the README and run records only.
