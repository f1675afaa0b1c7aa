.. ------------------------------------------------------------------
.. runs.rst  Table of the flow runs
.. ------------------------------------------------------------------

==========
Flow runs
==========

Each run of the flow that decided something is listed below with the stage it
reached. Timing is the flow's own at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 27 ps setup uncertainty, with placement-estimated wires and an
ideal clock up to placement, propagated clocks from the tree on, and
global-route wires at global routing. Hold is the worst hold slack over both
corners at that stage, before any hold repair up to placement. Area is the
standard-cell area without taps plus the macros up to placement, and
the flow's design area (taps and macros included) from the tree on. The
sign-off figures of the routed block are in the sign-off record.

========== ============ ========= ========== ========== ======== ===== =============== ==========
Run        Stage        WNS (ps)  TNS (ps)   Hold (ps)  Overflow DRC   Area (um2)      Record
========== ============ ========= ========== ========== ======== ===== =============== ==========
trial-16   placement    -38.0     -158       not read   not run  n/a   8,185 (synth)   sizing
size-12    synthesis    n/a       n/a        n/a        n/a      n/a   7,552 + macros  sizing
size-24    synthesis    n/a       n/a        n/a        n/a      n/a   9,953 + macros  sizing
final-12   placement    -66.1     -387.5     -6.7       not run  n/a   8,591 + macros  placement
final2-12  placement    +41.8     0          -3.7       not run  n/a   8,568 + macros  placement
pass1      placement    +41.7     0          not read   not run  n/a   17,199 total    clock_tree
pass1-cts1 tree         -433.6    -379,327   not read   not run  n/a   stopped         clock_tree
pass1-cts2 tree         +10.4     0          -19.5      not run  n/a   not read        clock_tree
exp-icg    tree         -458.5    -153,786   -412.5     not run  n/a   not read        clock_tree
pass1      global route +9.4      0          +10.0      0        n/a   not read        route
pass1      routed       -92.8     -12,740    +1.7       0        0     18,665 total    signoff
pass2      placement    +39.4     0          -3.3       not run  n/a   17,199 total    placement
pass2      tree         -62.6     not read   +11.1      not run  n/a   not read        clock_tree
exp-hold   tree         -5.7      not read   +11.1      not run  n/a   not read        clock_tree
exp-gate   tree         -6.8      not read   +11.4      not run  n/a   not read        clock_tree
pass2      global route -117.3    not read   -7.1       0        n/a   not read        route
exp-hold   global route -55.5     not read   -0.6       not read n/a   not read        clock_tree
exp-gate   global route -35.0     not read   +9.5       not read n/a   not read        clock_tree
pass2      routed       -106.4    -10,201    -20.7      0        0     18,697 total    signoff
pass3      tree         -27.1     not read   +11.9      not run  n/a   not read        clock_tree
pass3      global route -17.5     not read   +6.1       0        n/a   not read        route
pass3      routed       -16.2     -255       -20.2      0        0     19,430 total    signoff
eco-pass3  ECO repair   -8.2      -38        +3.0       n/a      2,074 not read        eco
pass3b     routed       -16.2     -255       -20.2      0        0     19,430 total    signoff
cts-a      global route -178.8    not read   -34.2      not read n/a   not read        clock_tree
cts-b      global route -43.1     not read   +8.1       not read n/a   not read        clock_tree
cts-h2     global route -71.6     not read   -8.9       not read n/a   not read        clock_tree
cts-h3     global route -86.0     not read   +3.5       not read n/a   not read        clock_tree
cts-j      tree         +4.0      not read   +8.5       not run  n/a   not read        clock_tree
pass4      tree         -14.2     not read   +12.9      not run  n/a   not read        clock_tree
pass4      global route -16.1     not read   +6.9       0        n/a   not read        clock_tree
pass4      routed       -1.9      -5         +4.4       0        0     19,262 total    signoff
pass5      global route -16.1     not read   +6.9       0        n/a   not read        release
eco-pass5  ECO repair   -5.0      -12        +4.1       n/a      560   not read        eco
pass5      routed       -5.3      -22        +4.1       0        0     19,262 total    release
pass6      tree         -1.2      not read   +12.9      not run  n/a   not read        clock_tree
pass6      global route -15.5     not read   +7.9       0        n/a   not read        clock_tree
pass6      routed       -9.1      -28        -2.1       0        0     not read        clock_tree
pass6c     tree         -1.2      not read   +12.9      not run  n/a   not read        clock_tree
pass6c     global route +8.5      not read   +9.7       0        n/a   not read        clock_tree
pass7      tree         -12.0     not read   +12.9      not run  n/a   not read        clock_tree
pass7      global route +9.7      not read   +9.9       0        n/a   not read        clock_tree
pass7b     tree         -12.3     not read   +12.9      not run  n/a   not read        clock_tree
pass7b     global route -6.7      not read   +5.9       0        n/a   not read        clock_tree
pass7c     tree         -13.0     not read   +13.2      not run  n/a   not read        clock_tree
pass7c     global route -19.2     not read   +8.8       0        n/a   not read        clock_tree
pass8      tree         -12.0     not read   +12.9      not run  n/a   not read        release
pass8      global route +2.1      not read   +9.9       0        n/a   not read        release
eco-pass8  ECO repair   +8.4      0          +3.6       n/a      0     not read        eco
pass8      routed       +4.4      0          +3.6       0        0     not read        release
pass9a     tree         +1.6      not read   +13.2      not run  n/a   not read        clock_tree
pass9a     global route -22.1     not read   +4.4       0        n/a   not read        clock_tree
pass9b     tree         -15.4     not read   +10.3      not run  n/a   not read        clock_tree
pass9b     global route +0.8      not read   +9.7       0        n/a   not read        clock_tree
pass9c     tree         +0.2      not read   +2.2       not run  n/a   not read        clock_tree
pass9c     global route -3.7      not read   +3.5       0        n/a   not read        clock_tree
pass9d     tree         -13.1     not read   +12.3      not run  n/a   not read        clock_tree
pass9d     global route stopped   not read   stopped    not read n/a   not read        clock_tree
pass9e     tree         -12.1     not read   +7.9       not run  n/a   not read        clock_tree
pass9e     global route -2.3      not read   +9.2       0        n/a   not read        clock_tree
pass9f     tree         -15.5     not read   +12.1      not run  n/a   not read        clock_tree
pass9f     global route -3.5      not read   +1.8       0        n/a   not read        clock_tree
pass10     tree         -12.1     not read   +7.9       not run  n/a   not read        release
pass10     global route +13.3     not read   +9.6       0        n/a   not read        release
pass10     routed       +7.1      0          -1.9       0        0     not read        release
eco-pass10 ECO repair   +7.1      0          +3.1       n/a      n/a   not read        eco
pass11     global route +13.3     not read   +9.6       0        n/a   not read        release
pass11     routed       +7.1      0          -1.9       0        0     not read        release
eco-pass11 ECO repair   +7.1      0          +3.1       n/a      0     not read        eco
eco-pass11 routed       +7.3      0          +2.8       0        0     not read        release
pass12     tree         -12.1     not read   +7.9       not run  n/a   not read        release
pass12     global route +13.3     not read   +9.6       0        n/a   not read        release
pass12     ECO repair   +7.1      0          +3.1       n/a      0     not read        eco
pass12     routed       +7.3      0          +2.8       0        0     not read        release
eco-t16    ECO repair   +11.7     0          +5.0       n/a      0     not read        eco
eco-t16    routed       +11.7     0          +1.8       0        0     not read        eco
eco-t16b   ECO repair   +11.7     0          +8.0       n/a      0     not read        eco
eco-t16b   routed       +11.7     0          +6.4       0        0     not read        eco
pass13     tree         -0.8      not read   -49.1      not run  n/a   not read        release
pass13     global route +13.6     not read   -0.5       0        n/a   not read        release
pass13     ECO repair   +11.7     0          +8.0       n/a      0     not read        eco
pass13     routed       +11.7     0          +6.4       0        0     not read        release
s1         global route +5.2      0          -3.9       0        n/a   not read        spares
s1         routed       +2.0      0          -3.0       0        0     not read        spares
s2         tree         +11.0     0          -49.8      not run  n/a   not read        spares
s2         global route +12.8     0          +6.4       0        n/a   not read        spares
s2         ECO repair   +14.2     0          +8.0       n/a      0     not read        eco
s2         routed       +14.1     0          +7.3       0        0     10,042 cells    spares
pass14     tree         -46.2     -3,814     -45.6      not run  n/a   not read        eco
pass14     global route -46.7     -4,683     -1.7       0        n/a   not read        eco
pass14     routed       -31.9     -1,386     -1.7       0        0     not read        eco
eco-p14    ECO repair   -6.1      -56        +7.9       n/a      0     not read        eco
eco-p14    routed       -20.1     -373       +7.4       0        0     not read        eco
eco-p14b   ECO repair   -6.9      -30        +8.0       n/a      0     not read        eco
eco-p14b   routed       -15.7     -174       +7.4       0        0     not read        eco
eco-p14c   ECO repair   -6.7      -29        +7.9       n/a      0     not read        eco
eco-p14c   routed       -16.7     -209       +7.4       0        0     68,451 cells    eco
pass15     placement    +41.0     n/a        not read   not run  n/a   not read        release
pass15     tree         +2.8      not read   -37.6      not run  n/a   not read        release
pass15     global route +11.0     0          +0.5       0        n/a   not read        release
pass15     routed       +3.6      0          +0.3       0        0     68,507 cells    release
eco-p15    ECO repair   +10.4     0          +8.0       n/a      0     not read        release
eco-p15    routed       -8.4      -19        +8.0       0        0     68,617 cells    release
========== ============ ========= ========== ========== ======== ===== =============== ==========

Runs ``pass2`` and later use the layer RC fitted to ``pass1``
(``runs/rc_fit.rst``), so their estimates read higher than those of
``pass1``. ``exp-hold`` is ``pass2``'s placement with the tree stage of
commit f89167e (macros on the tree builder's buffers only, tree cells held
during repair), and ``exp-gate`` adds the clock gate copies at the leaves
(``flow/scripts/clock_gate_clone.tcl``) ahead of the balancing.
``pass3`` is the release run, one ``make signoff`` from a clean clone of
commit 435dd5f, with the gate copies in the flow. The ``eco-pass3`` figures
are the ECO stage's own estimate after repair, and its DRC count is the
router's at the end, which stopped the stage (``runs/eco.rst``).

``pass3b`` is ``pass3`` built again from a clean clone of commit dfa7e35
on a new machine (``make signoff``, 3 h 10 min at 8 threads while tree
trials shared the cores). Every sign-off figure equalled ``pass3``'s, and
its databases served the trials below. The ``cts-*`` trials ran the tree
and global-route stages on its placement with the settings of
``runs/clock_tree.rst``. ``pass4`` is a clean clone of commit 41771a7 with
the SLVT tree and the changed RTL.

The ``pass1-cts1`` and ``exp-icg`` figures are before repair, and
``pass1-cts1`` was stopped during repair. The routed figures of ``pass1`` are the
sign-off command's, with extracted parasitics, and its DRC count is the
detailed router's, which the deck confirmed.

``pass5`` is the release run of release 1.1, one ``make signoff`` from a
clean clone of commit 6a9b208 (``runs/release.rst``): the flow of ``pass4``
with the V1 keep-out in detailed routing and the routed ECO in
``make signoff``. Up to global routing it repeated ``pass4`` exactly (the
same database checksums after placement, the same global-route figures and
147 hold buffers). The ``eco-pass5`` figures are the ECO's own after repair,
on the sign-off parasitics of every unchanged net and with the flow's
constraints, which leave the test pins free; its DRC count is the router's
when it stopped on ``DRT-1231`` in iteration 2, so the routed figures of
``pass5`` are those of the block without the ECO (``runs/eco.rst``,
section 10).

``pass6`` is a trial of commit 7af0a53 from the placed database of
``pass5`` (the tree, global-route, routing and finishing steps of the flow
run with ``make stage``): the input port capture registers one balancing
step later (``runs/clock_tree.rst``) and slew repair at global route 30%
under the limit. It is not a release run. ``pass6c`` is the same trial up
to global route with the threshold of commit 159ed7f (40 ps).

``pass7``, ``pass7b`` and ``pass7c`` are trials of the tree and
global-route stages from the same placed database, with the port skew
groups and the gate copy placements of ``runs/clock_tree.rst`` ("Fixes
after pass6"); commit 632da11 keeps the settings of ``pass7``.

``pass8`` is the release run of release 1.2, one ``make signoff`` from a
clean clone of commit 632da11 (``runs/release.rst``). Up to placement it
repeated ``pass5`` cell for cell (the power grid differs by the via arrays
that commit 5c65cab removes), and its tree stage gave the figures of
``pass7``; global route read +2.1 ps where ``pass7`` read +9.7 ps. Its
routed hold figure is the worst of the three corners (FF); SS reads
+13.3 ps. The ``eco-pass8`` figures are the ECO's own after repair, on the
sign-off parasitics of every unchanged net; its DRC count is the router's
at the end.

``pass9a`` to ``pass9f`` are trials of the tree and global-route stages
from the placed database of ``pass5`` with the gate copies placed by
their registers (``runs/clock_tree.rst``, "Gate copies by their
registers"); commit fdd7fd8 keeps the settings of ``pass9e``.

``pass10`` is the attempt at release 1.3 from a clean clone of commit
fdd7fd8 (``runs/release.rst``, section 5). Its routed figures are the
sign-off run's of the block before the ECO, since the ECO's routing ended
with 495 violations and wrote nothing; hold at FF fails there.

``pass11`` is the second attempt at release 1.3, from a clean clone of
commit 53fbeb7 (``runs/release.rst``, section 6). Up to the ECO it
repeats ``pass10``; the ECO's routing ended with 0 violations (its DRC
figure), but the stage stopped on ``design_is_routed`` and wrote nothing,
so its routed figures are again those of the block before the ECO.
``eco-pass11`` is ``make eco`` of commit e4a7975 on a copy of the results
of ``pass11``, and its routed figures are those of the sign-off run of
the result (``runs/release.rst``, section 7), which passed; its ECO
repair row is the first run of the trial with commit 1ef4921, whose
routing was clean but left 3 nets unrouted (``runs/eco.rst``, section 16).

``pass12`` is release 1.3: one ``make signoff`` from a clean clone of
commit dffbd25 beside the locked limits (``runs/release.rst``, section 8).
Every stage up to the ECO repeated ``pass11``, and the ECO repeated the
second run of ``eco-pass11``, routing clean after 1 attempt; its routed
figures are those of its sign-off run, which passed with the lock check
passed.

``eco-t16`` and ``eco-t16b`` are the routed ECO of commits a5aa013 (hold
margin 5 ps) and ff6e494 (8 ps) on copies of the routed trial ``t16``
(``runs/clock_tree.rst``, section 13.4; ``runs/eco.rst``, section 19);
their routed figures are the sign-off command's on their extraction.
``pass13`` is the release run of release 1.4, one ``make signoff`` from a
clean clone of commit ff6e494 (``runs/release.rst``, section 9). Its tree
stage repairs setup alone, so its hold at the tree is before any repair;
hold is repaired at global route and in the ECO. Up to global route it
repeated ``t16`` (equal placement checksums, the same figures).

``s1`` and ``s2`` are the trials of release 1.5, with spare cells
(``runs/spares.rst``). ``s1`` ran the first form of the spare plan on the
flow of commit 26cf252, stopped in the tree stage on a ``dont_touch``
spare register and ran on from the tree with commit 8bf96ae. Its routed
ECO (the stage of commit 5c9f7c5) was killed by the kernel for want of
memory while ``s2`` routed beside it, so its routed figures are the ECO's
own reading before repair, on sign-off parasitics. ``s2`` is the steps of
``make signoff`` at 8 threads on a clean clone of commit ccc3881, with
detailed routing started only after ``s1``'s ECO had stopped; its routed
figures are those of its sign-off run, which passed every check but
``record``.

``pass14`` is ``make signoff`` at 8 threads on a clean clone of commit
53856c5, the RTL with the reset mends (``runs/bench.rst``). From this run
on, the tree and global-route figures are taken at the end of each stage
under the sign-off mode's constraints (``runs/checks.rst``, section 5), so
they are not comparable with the rows above, which leave ``scan_en`` free
and take the tree figure before the tree's balance on the trial global
route. Its routed ECO stopped on ``GRT-0013`` (``runs/eco.rst``, section
23), so its routed figures are those of its sign-off run on the block as
routed. ``eco-p14`` is the routed ECO of commit cdd086a on a copy of that
block, with the sign-off command's extraction of it, and ``eco-p14b`` the
ECO of commit 4320475, without pin swaps, on the same block; their routed
figures are those of the sign-off run on each result. ``eco-p14c`` is the
ECO of commit 1826dcf, whose change list keeps escaped net names, on the
same block (``runs/eco.rst``, section 24): no net is left open.

``pass15`` is ``make signoff`` at 8 threads on a clean clone of commit
6f4e9cd, whose tape modules choose by ``m_axis_tready`` last
(``runs/release.rst``, section 10). Its placement figure is the worst
path from ``m_axis_tready`` alone, at SS on the placement estimate with
an ideal clock (a session of its own on ``3_place.odb``; ``pass14``'s
placement read -15.1 ps the same way). Its routed figures are those of
the sign-off run on the block as routed, without the ECO, which is the
block of release 1.5. ``eco-p15`` is the routed ECO of commit e6c3e7f on
that block, whose sign-off missed setup; since commit 49ab7ff ``make
signoff`` runs the ECO only on a block that misses setup or hold.
