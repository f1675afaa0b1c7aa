.. ------------------------------------------------------------------
.. scan.rst  Scan chains, their stitching and shift simulation
.. ------------------------------------------------------------------

==================================
Scan chains and shift simulation
==================================

1 Set-up
========

The flow stitches 16 chains before clock tree synthesis and lists every
chain member in ``scan_chains.tsv``. From the next pass on, the chains are
cut again along the clock leaves after the tree is built (section 3), and
the list is written again. ``make check-scan`` flushes all of them
in a Verilator simulation of the gate netlist. The bench holds ``scan_en``
and ``test_mode`` at 1 and keeps ``rst_n`` and ``presetn`` released, as the
shift-mode constraints and the specification (sections 8 and 9.1) have it,
so every scan flop takes SI, every clock gate is open and the reset
synchronizers are bypassed. ``clk`` and ``pclk`` run at 10 ns in phase.
``scan_in`` changes and ``scan_out`` is sampled on the falling edge.

Each chain is fed from its own stretch of one PRBS-23 stream. A chain
passes when every output bit from cycle L on equals the input bit of cycle
t - L, inverted when L is odd, where L is its length in the chain list. The
run lasts for the longest chain plus 1,024 cycles, so a long, short or
broken chain leaves at least 1,024 bits to compare. The smallest delay at
which the output repeats the input is also measured, to describe a failing
chain. Each listed instance must also be a scan flop of the netlist, and
every scan flop of the netlist must be listed. A scan flop outside the
chains fails the run, because it takes SI while shifting and toggles with
no defined value.

The cell models are written at run time under ``build/shift/cells``. Every
combinational cell takes its function from the kit's TT Liberty files, and
the physical-only cells become empty modules. The scan flop, the plain
flop, the flop with asynchronous set and reset and the clock gate each have
a hand-written model, which is used only after the Liberty text of the
cell is found to match it. The simulation has zero delay and two states.

2 Results
=========

Every chain of the final netlist of run ``pass1`` (``6_final.v``, written
2026-12-23 01:16 UTC) flushes. The check of that time passed it, with the
report lines below. The present check fails it, because four scan flops are
outside the chains (section 3).

::

  run_shift: 16 chains, 11301 flops, all flushed on 6_final.v
  run_shift: scan flops: 11305 in the netlist, 4 outside the chains
    (u_apb_reset.logic_reset$_DFF_P_, u_apb_reset.port_reset$_DFF_P_,
    u_core_reset.logic_reset$_DFF_P_, u_core_reset.port_reset$_DFF_P_)
  run_shift: 1763 shift cycles, Verilator build 65 s, simulation 0.04 s
  run_shift: PASS

Every netlist simulated is listed below with the range of its build times
over all runs, planted faults included (Verilator 5.046, 4 build jobs,
single-thread simulation).

=============================== ======== ======== ========== ============ =============
Netlist                         Flops    Shift    Build (s)  Run (s)      Result
                                listed   cycles
=============================== ======== ======== ========== ============ =============
Placed database, own stitch     11,301   1,763    67 to 87   below 0.1    all flushed
``4_cts.odb``, own write-out    11,301   1,763    57 to 112  below 0.1    all flushed
``6_final.v`` of ``pass1``      11,301   1,763    54 to 66   0.04         all flushed
=============================== ======== ======== ========== ============ =============

The first two rows came before the final netlist. For the first, the flow's
own stitching script was run on a copy of ``3_place.odb`` in
``build/shift/dev``, and its chain list came out identical to the one that
the flow later wrote. The second netlist was written from ``4_cts.odb`` with
``write_verilog``, so it holds the clock tree and the tap cells as well. The
final netlist holds 77,355 cells, 20,149 of them BUF or HB cells.

The chain lengths are the same in every run, as the table below shows.

=============================== ========= ========== ============
Chains                          Clock     Flops      Output
=============================== ========= ========== ============
0, 2, 4, 6, 8, 10, 12           ``clk``   738        not inverted
1, 3, 5, 7, 9, 11, 13, 14       ``clk``   739        inverted
15                              ``pclk``  223        inverted
=============================== ========= ========== ============

The netlist holds 11,305 scan flops, so four stay outside the chains. These
are the port reset and logic reset flops of both reset synchronizers
(``u_core_reset`` and ``u_apb_reset``). Their SE is on ``scan_en`` and their
SI on their own QN, so they toggle at every shift clock. The shift is not
affected, because every chain flop takes SI. The logic reset seen by the
first capture clock does depend on the parity of the shift count, however.
Section 3 describes the fix.

3 Stitching for the next pass
=============================

3.1 Causes
----------

Three faults of run ``pass1`` trace back to the stitching script.

* The four reset flops named above were left out of every chain with SI
  tied to their own QN.
* The ``scan_out`` ports were driven straight from the last flop of each
  chain, with no output buffer.
* The chains were cut in placement order before the tree, so neighbours in
  a chain could sit on leaves far apart in clock arrival. Arrivals at the
  scan flops of ``pass1`` span 430 to 530 ps on ``clk`` at the slow corner,
  and one hop in seven joined flops more than 20 ps apart. The hold repair
  after the tree then buffered the SI pins of most chain flops.

3.2 Changes
-----------

``scan_stitch.tcl`` now chains every SDFH flop, the port and logic reset
flops of both domains included. The two synchronizer flops of each reset are
``DFFASRHQN`` cells and so never appear. Every ``scan_out`` port is driven by
a ``BUFx4_ASAP7_75t_R`` (``scan_out_buffer_N``) placed beside its pin and
legalized with the rest of the design, and the RTL's tie cell goes. The
script ends by tracing the stitched netlist against its chain list. It stops
with an error on a flop in no chain or in two, a broken link, a chain on the
wrong clock, an SE not reached from ``scan_en``, a synchronizer first stage
not followed by its own second stage, or a chain that ends on a first stage.

The new ``scan_order.tcl`` runs after the tree, once the constraints have
been read again and the leaves balanced. It traces and checks the stitched chains as above and
groups the scan flops by the net on their CLK pin, so a gated flop is grouped
with the others behind the same gate output. The groups go from late to
early arrival in steps of 10 ps, with a serpentine over the core in each
step, and the result is cut into 15 chains of 738 or 739 flops. The ``pclk``
flops form chain 15 in the same way. Inside a group each next flop is the
nearest one left. The synchronizer rule is applied again, the SI pins and
the ``scan_out`` buffers are connected again, the chains are checked again
and ``scan_chains.tsv`` is written again.

3.3 Results on the tree of ``pass1``
------------------------------------

The scripts were run on ``4_dev.odb``, the placed database of ``pass1``
with its tree built and the macro clocks joined, before repair, with the
estimation RC of ``pass1``. Hold slack was read on every SI pin at both
corners, against the 15 ps hold margin of the post-CTS repair. The table
below compares the chains as ``pass1`` stitched them, the same database
stitched again by the new ``scan_stitch.tcl``, and the chains after
``scan_order.tcl``.

=================== ======= ============ ============= ========== ==========
Chains              Flops   Hops over    SI pins below Chain wire Setup WNS
                    chained 20 ps apart  15 ps hold    (um)       (ps)
=================== ======= ============ ============= ========== ==========
``pass1`` stitch    11,301  1,598        6,274         19,186     -181.4
New placement order 11,305  1,604        6,270         19,183     -181.4
Along clock leaves  11,305  0            962           38,325     -182.2
=================== ======= ============ ============= ========== ==========

The chain wire is the sum of the Manhattan distances between neighbours.
The script's own lines for the last row were these::

  [INFO FLW-0985] 11305 scan flops in 16 chains along the clock leaves
  [INFO FLW-0986] hops with clock arrivals over 20 ps apart: 1604 before, 0 after, of 11289
  [INFO FLW-0987] SI pins with hold slack below 15 ps: 6270 before, 962 after

To estimate the hold buffers, ``repair_timing -hold -hold_margin 15
-setup_margin 25`` was run on a copy of each of the last two states. It
repairs the functional hold paths as well, so only the difference belongs to
the chains. The results are listed below.

=================== ============ =========== =======================
Chains              Endpoints    Cells added Hold WNS after (ps)
                    below margin
=================== ============ =========== =======================
New placement order 8,900        7,992       -8.2, not all repaired
Along clock leaves  3,439        3,397       +15.0
=================== ============ =========== =======================

In the first run the resizer's summary read ``Inserted 159 hold buffers``
while the instance count grew by 7,992 and the area by 4.6%, so the
instance count is given. The ordered chains need about 4,600 fewer hold
cells. Of the 962 SI pins still below the margin, 936 follow a flop on
another leaf, 19 a flop on the same leaf and 7 a ``scan_in`` port, so the
hops between leaves of one arrival step carry most of what is left. The
chain wire doubles, because each arrival step crosses the core. Setup WNS is
unchanged, and its worst paths end at clock gate enables.

The step was also tried at 5 and 20 ps, with the results below.

====== ============ ============= ==========
Step   Hops over    SI pins below Chain wire
(ps)   20 ps apart  15 ps hold    (um)
====== ============ ============= ==========
5      0            862           41,522
10     0            962           38,325
20     1            1,014         35,327
====== ============ ============= ==========

10 ps was kept, because 5 ps saves only 100 pins for 3.2 mm more wire.

The chains no longer start and end next to their ports. In ``func`` the
``scan_out`` ports carry the 365 ps output budget of the core clock, and on
the ordered database ``scan_out[1]`` misses setup by 1.5 ps and
``scan_out[5]`` passes by 10.3 ps before repair. The worst setup slack from
a ``scan_in`` port to an SI pin is +143.1 ps.

3.4 Shift simulation and checks
-------------------------------

After each change a netlist was written with ``write_verilog`` and flushed
with ``make -f checks/scan.mk check-scan``. The results are listed below.

=============================== ======== ======== ========== =================
Netlist                         Flops    Outside  Build (s)  Result
                                listed   chains
=============================== ======== ======== ========== =================
``4_dev.odb``, new stitch       11,305   0        71         all flushed
``4_dev.odb``, along leaves     11,305   0        73         all flushed
``6_final.v`` of ``pass1``      11,301   4        84         FAIL, as expected
=============================== ======== ======== ========== =================

The chain check of the stitching scripts was made to fail once on each of
the bad inputs below, with the stitching procedures loaded on a copy of the
placed database of ``pass1``.

============================================ =======================================
Bad input                                    Error
============================================ =======================================
``scan_order.tcl`` without ``scan_stitch``   ``FLW-0981``, not sourced in this run
One flop listed in two chains                ``FLW-0973``, in two chains or twice
Chain 3 stitched without one flop            ``FLW-0980``, 11304 of 11305 chained
One SI moved to the flop two places back     ``FLW-0974``, SI not on the previous QN
Chain 0 cut after a synchronizer first stage ``FLW-0978``, chain ends on a first stage
============================================ =======================================

3.5 Chains in CI
----------------

CI stops after global placement, so the scan-chain item of the floorplan
check read NOT CHECKED there. ``ci_stitch.tcl`` now stitches a copy of
``3_3_place_gp.odb`` with ``scan_stitch.tcl``, without legalizing, because no
cell of that database is legal yet, and the floorplan check reads the copy.
On a copy of ``3_3_place_gp.odb`` of ``pass1`` the stitch took 16 s. With a
floorplan check whose scan-chain item counts every scan flop as a chain
member, all seven items passed::

  PASS         scan-chains        16 chains, 11305 flops (225 to 739 each), one clock each, every scan flop chained
  floorplan check: 7 passed, 0 failed, 0 not checked

The committed floorplan check still expects the four reset flops outside
the chains, and it fails the same copy with ``chain 5 holds reset
synchronizer flop u_core_reset.logic_reset$_DFF_P_`` and three more like it.

3.6 Chain ends and scan inputs (run pass3)
------------------------------------------

On the routed block of ``pass2`` the first flop of chain 9 sat on a late
leaf, 118 ps after the mean at SS, so ``scan_in[9]`` missed hold by 20.1 ps
and that flop was the worst port register. ``scan_in[11]`` reached its first
flop with no buffer, because repair had put buffers only on the ports that
needed them for timing. Two changes were made for ``pass3``:

- ``scan_stitch.tcl`` gives every ``scan_in`` port a ``BUFx4_ASAP7_75t_R``
  (``scan_in_buffer_N``) beside its pin, whose output feeds the chain. The
  chain check stops with ``FLW-1214`` when a chain does not start through
  it. On a stitched copy of the tree database of ``exp-gate``, with the
  buffer of chain 3 taken off its port, the check stopped with
  ``chain 3 does not start through scan_in_buffer_3 on scan_in[3]``.
- ``scan_order.tcl`` moves to the front and the end of each chain the flop
  nearest its port among those clocked within 10 ps of the domain's mean
  arrival, keeping synchronizer stages in place.

The flow's lines of ``pass3``:

::

  [INFO FLW-0988] chain ends clocked over 10 ps from their domain's mean: 0 of 32
  [INFO FLW-0986] hops with clock arrivals over 20 ps apart: 603 before, 0 after, of 11289
  [INFO FLW-0987] SI pins with hold slack below 15 ps: 6224 before, 1036 after

On the routed block the sign-off run found every port buffered and no
``scan_in`` port among the hold misses, and ``make check-scan`` flushed all
16 chains (11,305 flops) of the final netlist. The hold buffers on scan
paths number 1,721 (``pass2`` 1,767). One shift hop,
``u_validator.word_data[12]`` to ``u_compactor.skid_code[110]``, misses hold
by 20.2 ps at SS after routing.

4 Planted faults
================

``make check-scan-bad`` writes two copies of the netlist, each with one SI
connection changed at the middle of a chain, and passes only when exactly
that chain fails. The results on the final netlist are listed below. The
``4_cts.odb`` netlist and the netlist of the chains ordered along the clock
leaves (section 3.4) gave the same figures.

====== ======================================= ========== ============ ==========================
Chain  Change                                  Listed     Measured     Result
====== ======================================= ========== ============ ==========================
5      position 369 SI tied low (cut)          739        none         broken, 509 of 1,024 wrong
12     position 369 SI joined to the SI of     738        737          short, 509 of 1,025 wrong
       position 368 (skip)
====== ======================================= ========== ============ ==========================

::

  run_shift: PASS, failed as expected on chain 5
  run_shift: PASS, failed as expected on chain 12
  check-scan-bad: both planted faults caught

The small netlist in ``tests/cases/scan_small.v`` (56 kit scan flops in 16
chains, with a hold buffer, a clock gate whose enable is tied low and the
chain list ``scan_small.tsv``) was used to bring up the scripts before the
flow reached clock tree synthesis. Both planted faults are caught on it as
well::

  make check-scan-bad SCAN_NETLIST=tests/cases/scan_small.v \
    SCAN_CHAINS=tests/cases/scan_small.tsv SCAN_WORK=build/shift/small

Scratch copies of it were tried once each. A chain list one flop short of
the netlist read as a long chain, an inverter added to a chain read as
wrong polarity and a renamed list entry failed its chain. A chain list
without chain 9, a missing netlist and (on the real chain list) the missing
``6_final.v`` each ended in "cannot run" with exit code 2 and a
``not measured`` pending row.

The same bench, models and ``4_cts.odb`` netlist were also run once in
Icarus Verilog 13, which is event driven and four-state. It gave the same
length and inversion for every chain in 131 s. That run is not part of the
check.

5 Not checked
=============

* The ordering in a full pass. The post-CTS hook sources ``scan_order.tcl``
  after the leaf balancing, but no pass has run with it yet. The figures of
  section 3.3 come from the tree of ``pass1`` with its estimation RC, before
  repair and without leaf balancing, and the next pass will move the
  arrivals.
* Hold buffers in the flow. The estimate comes from a hold-only repair on a
  copy, not from the post-CTS repair with setup, nor from the repairs after
  global and detailed routing.
* Timing. The simulation has zero delay, so shift-mode setup and hold are
  left to the static timing of the shift mode in sign-off.
* Capture. ``scan_en`` stays at 1 throughout, so no capture cycle, no
  ``scan_en`` transition and no test pattern is simulated.
* Order within a chain. The check compares the length and polarity of each
  chain and the names of its members, not the position of each member. Two
  flops swapped within one chain would pass.
* Unknown values. The Verilator run is two-state, and the Icarus run stores
  every sample as a bit.
* Clock phase. ``clk`` and ``pclk`` run in phase here, while the tester
  drives them from separate pins. No chain changes clock, so the result does
  not depend on it.
* Cell models. They come from the kit's Liberty functions and four
  hand-written sequential models, not from the kit's own Verilog models.
