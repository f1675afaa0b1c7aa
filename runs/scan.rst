.. ------------------------------------------------------------------
.. scan.rst  Scan shift simulation of the stitched chains
.. ------------------------------------------------------------------

=======================
Scan shift simulation
=======================

1 Set-up
========

The flow stitches 16 chains before clock tree synthesis and lists every
chain member in ``scan_chains.tsv``. ``make check-scan`` flushes all of them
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
chain. Each listed instance must also be a scan flop of the netlist.

The cell models are written at run time under ``build/shift/cells``. Every
combinational cell takes its function from the kit's TT Liberty files, and
the physical-only cells become empty modules. The scan flop, the plain
flop, the flop with asynchronous set and reset and the clock gate each have
a hand-written model, which is used only after the Liberty text of the
cell is found to match it. The simulation has zero delay and two states.

2 Results
=========

The final netlist of run ``pass1`` (``6_final.v``, written 2026-12-23
01:16 UTC) passes. Its report lines are given below.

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
first capture clock does depend on the parity of the shift count, however,
and the specification (section 11) keeps only the first two flops of each
synchronizer out of the chains. This is recorded here as found and has not
been changed.

3 Planted faults
================

``make check-scan-bad`` writes two copies of the netlist, each with one SI
connection changed at the middle of a chain, and passes only when exactly
that chain fails. The results on the final netlist are listed below. The
``4_cts.odb`` netlist gave the same figures.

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

4 Not checked
=============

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
