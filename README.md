<!-- ------------------------------------------------------------------
     README.md  Outrigger-JSI structural indexer block
     ------------------------------------------------------------------ -->

# Outrigger-JSI

Outrigger-JSI is the JSON structural indexer of one parse engine. It reads
JSON text as 64-byte words from a 512-bit AXI4-Stream, one document per packet,
and writes a tape of 32-bit entries (byte offset and operator) to a second
512-bit AXI4-Stream, one entry for every `{ } [ ] : ,` outside a string. On the
way it checks UTF-8, escape sequences, control characters and bracket nesting,
and reports the first error of each document on the tape and in APB status
registers. The block runs at 1.1 GHz on the ASAP7 kit with four 64x256 SRAM
macros for the input buffer and eight 128x64 register files for the tape
buffer. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`.

![Placed block](runs/jsi_placed.png)

The picture shows the placed block of run `final2-12` (commit given below): the
input buffer as a 2x2 macro block in the west, the tape buffer as two columns
of four register files in the east, and the 20 x 20 um keep-out at the
north-east corner.

## Status

The block is not signed off. It has been taken through synthesis, floorplan,
power grid and placement at the slow corner with timing repair at both
corners. Clock tree synthesis, routing, GDS and the full `signoff run` are the
next work. The figures below come from commit 05db9e8 (RTL of c4ea246, flow of 05db9e8; runs `final2-12` in `runs/placement.rst` and the bench and mutant runs in `runs/bench.rst`).

The table lists the specification's targets against what has been measured
so far.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.1 GHz (909 ps), 27 ps setup uncertainty, 5% OCV, SS | placed setup WNS +41.8 ps, TNS 0 (estimated wires, ideal clock) | `final2-12` placement |
| Hold | 8 ps uncertainty, SS and FF | -3.7 ps at SS before hold repair (no clock tree yet) | `final2-12` placement |
| Accepted words per cycle | 100% under the throughput condition | `accept_rate_pct` 100 | bench `workload` |
| Latency, acceptance to tape | at most 20 cycles | `latency_cycles` 18 | bench `workload` |
| Placed cells | about 50,000 | 60,782 standard cells (plus 5,691 taps), before tree and hold cells | `final2-12` placement |
| Starting utilization | 53% | 53% after placement (50% from the netlist before the scan flop swap) | `final2-12` placement |
| SLVT share | at most 35% of cells | 7.4% after placement | `final2-12` placement |
| Static IR drop | within 3% per rail | not run | |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | not run | |
| Post-CTS and global-route WNS against sign-off | within 25 ps | not run | |

`TAPE_LANES` is 12, chosen from the sizing runs (`runs/sizing.rst`): words with
up to 12 operators outside strings are taken at full rate, and words with 13
to 16 take two compactor passes. The placed count misses the target of about
50,000 by about a fifth, which the record explains.

What is closed:
- the specification, interface, review table and integration notes (`doc/`);
- the RTL of every unit, the byte-serial reference model and the self-checking
  bench, whose twelve runs pass on the RTL, with the mutant check passing;
- the technology set-up, the constraints of both modes, synthesis, floorplan,
  power grid and placement;
- CI (`make ci`): lock, design, bench and mutants, the flow through global
  placement with its gates, `signoff run --early` on the placed database and
  the floorplan check.

What is open (also in `signoff/pending`):
- clock tree synthesis with the macros joined after the tree, routing, GDS and
  the full sign-off run in both modes;
- scan chain stitching and the scan shift simulation;
- coverage, gate-level simulation, equivalence and crossings on the final
  netlist;
- the project's own scripts for the four-state simulation, the SLVT share, the
  capacitance correlation and the WNS correlation;
- RTL freeze and the final outline;
- one surviving mutant, a clock gate's test enable, which shows only in scan
  mode (`runs/bench.rst`).

## Building

The project needs these tools on the machine: the sign-off command `signoff`
(the project's sign-off, judged by its last line, SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, and the ASAP7 kit of the
flow. The flow writes everything under `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: bench and mutants, flow through global placement, early sign-off, floorplan check |
| `make` (`make final`) | the block to GDS (`6_final.odb`, `.gds`, `.v`) from the committed files |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | the flow stages, a database saved after each |
| `make stage STEPS="do-5_1_grt ..."` | the named ORFS steps again on the saved databases, without remaking what they read |
| `make signoff` | a clean build to GDS, the picture, `signoff run signoff/jsi.toml` and the project's own checks; hours, outside CI |
| `make check-own`, `make check-own-bad` | the project's own checks on the current results, and each on a bad input |
| `make check-scan`, `make check-scan-bad` | the scan shift simulation of the final netlist, and on two planted chain faults |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check |
| `make picture` | the layout picture in `runs/`, of the routed block once it exists |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `jsi.sv` is the top |
| `macros/` | behavioural models of the two memory macros, with the ports of their LEF |
| `model/` | the byte-serial reference model |
| `tb/` | the self-checking top-level bench |
| `tests/` | directed cases and planted faults |
| `flow/` | technology set-up, constraints, synthesis and physical design scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout picture |
