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

![Routed block](runs/jsi_routed.png)

The picture shows the routed block of run `pass3`: the input buffer as a 2x2
macro block in the west, the tape buffer as two columns of four register
files in the east with their own grid, and the 20 x 20 um keep-out at the
north-east corner. Standard cells, fill and the power grid cover the rest
of the core.

## Status

The block is not signed off. Release 1.0 (commit 380f3b9) is the
third full pass, run `pass3`: one `make signoff` on a clean clone of commit 435dd5f with an empty
build folder (2 h 32 min at 8 threads), followed by
`signoff run signoff/jsi.toml --record` and `--release` on the same block
(`runs/release.rst`). The recorded run ended in SIGNOFF OPEN: 25 checks
passed, and drc, slack and clocks are open. The release run's verdict is
in `runs/release.rst`. The records are `runs/signoff.rst`,
`runs/clock_tree.rst`, `runs/scan.rst`, `runs/eco.rst`, `runs/power_grid.rst`,
`runs/rc_fit.rst`, `runs/hold.rst`, `runs/sizing.rst` and `runs/checks.rst`.

The RTL is frozen at commit c4ea246, and the outline is fixed at a core of
196.614 x 163.890 um in a die of 200.934 x 168.210 um (33,799 um2), derived
in the specification, section 12.1. The block is one flat level, so no
timing across a hierarchy is needed. Macro timing (typical view with a 10%
derate) and macro power rest on the typical-only SRAM models and are
estimates.

The table lists the specification's targets against the routed block of
`pass3`, with `pass2` where it helps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.1 GHz (909 ps), 27 ps setup uncertainty, 5% OCV, SS | setup WNS -16.2 ps, TNS -0.26 ns (33 endpoints) at SS; +133.1 ps at TT, +190.9 ps at FF; shift +5.3 ns (`pass2`: -106.4 ps at SS) | `pass3` sign-off |
| Hold | 8 ps uncertainty, every corner | -20.2 ps at SS, -9.0 ps at TT, -5.7 ps at FF on one shift path, both modes (`pass2`: -20.7 ps) | `pass3` sign-off |
| Port register skew | 5% of the period (45.5 ps) from the mean | 44.0 ps at SS, 36.8 ps at TT, 36.3 ps at FF, 0 of 1,402 over (`pass2`: 118.4 ps) | `pass3` sign-off |
| Clock pin slew | at most 60 ps at TT | 76.8 ps on 25 of 11,309 pins (`pass2`: 110.9 ps on 65) | `pass3` sign-off |
| Clock skew (`clk`, all registers) | at most 60 ps at SS | 80.4 ps, 477.0 to 557.4 ps, mean 513.3 ps (`pass2`: 185.5 ps) | `pass3`, `doc/integration.rst` |
| Accepted words per cycle | 100% under the throughput condition | `accept_rate_pct` 100 | bench `workload` |
| Latency, acceptance to tape | at most 20 cycles | `latency_cycles` 18 | bench `workload` |
| Placed cells | about 66,000, corrected from the estimate of about 50,000 (specification, section 6.5) | 78,195 standard cells (10,624 hold buffers: 1,721 on scan paths, 2,428 at macro inputs, 6,475 functional), plus 5,691 taps | `pass3` routed |
| Starting utilization | 53% | 53% at the floorplan, 60.3% routed | `pass3` |
| SLVT share | at most 35% of cells | 7.4% of standard cells (5,773 of 78,195) | `pass3` routed |
| Static IR drop | within 3% per rail | 2.04% VDD, 2.04% VSS (`pass2`: 1.49%, 1.60%); macro power is an estimate | `pass3` sign-off |
| DRC | no class of error beyond a stock block's | 0 router violations; the deck finds 1 V1.S.2 marker, a class stock blocks do not have | `pass3` sign-off |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | 49.2% within 10%, median ratio 1.001 (fitted on `pass1`, measured on `pass3`) | `pass3`, `runs/checks.rst` |
| Post-CTS and global-route WNS against sign-off | within 25 ps | 10.9 ps and 1.3 ps (-27.1 and -17.5 ps against -16.2 ps), met | `pass3` |

The statement of work's figure of about 50,000 placed cells was an
estimate. At `TAPE_LANES` 12, its lowest legal value, the function
synthesizes to 61,711 cells, so the planned size is corrected to the
synthesized function plus repair, tree and hold cells, about 66,000 placed
standard cells (specification, section 6.5; `runs/sizing.rst`).

What is closed:
- the specification, interface, review table and integration notes (`doc/`);
- the RTL of every unit, frozen; the reference model and the self-checking
  bench, whose twelve runs pass, with mutants, coverage (lines and branches
  100%) and the planted throughput fault passing;
- on the routed block of `pass3`: gate-level simulation, equivalence and RTL
  comparison, structure, crossings, placement, macros, grid, routing,
  corners, parasitics, power, IR drop, electrical (every port buffered),
  port register skew, LVS (traced, the kit has no deck), SDC, constraints
  and exceptions;
- sixteen scan chains holding every scan flop, cut along the clock tree's
  leaves with both ends clocked within 10 ps of the mean, every `scan_in`
  and `scan_out` buffered, flushed by the project's scan shift simulation
  of the final netlist (`make check-scan`);
- the four-state reset simulation, the SLVT share and the WNS correlation
  (`make check-own`);
- the hand-off views and their read-back checks (`make views`,
  `runs/views.rst`): built from the release block of `pass3` (19 files),
  all 14 checks passed, the timing checks equal to sign-off within 0.1 ps;
- the technology set-up, checked to run without design input
  (`make check-tech`, in CI);
- CI (`make ci`), passed on a clean clone of commit 9653878 in 15.2 min;
  the later commits change records only.

What is open (also in `signoff/pending`), with the cause found for each:
- setup at SS (-16.2 ps, 33 endpoints), led by a clock gate copy whose clock
  pin sits 104.9 ps ahead of the launching register, and hold on one shift
  hop (-20.2 ps at SS) that the last hold repair, at global routing, left
  with 10 ps of estimated margin (`runs/signoff.rst`);
- clock pin slew at TT on 25 tape packer pins and the all-register skew
  (80.4 ps against 60 ps); the macro clock pins lie 1.2 ps ahead of the
  register mean, not the planned 20 ps (`runs/clock_tree.rst`);
- one V1.S.2 marker of the DRC deck beside a clock leaf via;
- the routed ECO (`make eco`): it now repairs on the sign-off parasitics
  (on `pass3` to -8.2 ps setup and +3.0 ps hold at its own estimate), but
  its routing ended with 2,074 violations and the stage stopped, so no
  block has been through it (`runs/eco.rst`);
- the capacitance correlation (49.2%, limited by the spread of the
  per-micron capacitance of single nets, `runs/rc_fit.rst`); the fitted via
  resistances also reach the routed database, so the flow's own extraction
  (`6_final.spef`) uses them where sign-off uses the kit's (the views reset
  them, `runs/views.rst`);
- the placed cell count, 18% over the corrected plan, mostly hold buffers
  from the deeper tree (`runs/hold.rst`).

## Building

The project needs these tools on the machine: the sign-off command `signoff`
(the project's sign-off, judged by its last line, SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, and the ASAP7 kit of the
flow. The flow writes everything under `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: bench and mutants, technology set-up check, flow through global placement, early sign-off, floorplan check with the chains stitched on a copy |
| `make` (`make final`) | the block to GDS (`6_final.odb`, `.gds`, `.v`) from the committed files |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | the flow stages, a database saved after each |
| `make stage STEPS="do-5_1_grt ..."` | the named ORFS steps again on the saved databases, without remaking what they read |
| `make signoff` | a clean build to GDS, the picture, `signoff run signoff/jsi.toml` and the project's own checks; hours, outside CI |
| `make check-own`, `make check-own-bad` | the project's own checks on the current results, and each on a bad input |
| `make check-scan`, `make check-scan-bad` | the scan shift simulation of the final netlist, and on two planted chain faults |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check |
| `make picture` | the layout picture in `runs/`, of the routed block once it exists |
| `make ir-picture IR_RUN=name` | the static IR drop map of the last sign-off run, in `runs/ir_name.png` |
| `make tree-picture TREE_RUN=name` | the clock tree with each sink's arrival at SS, in `runs/clock_tree_name.png` |
| `make eco` | the routed ECO on the last sign-off run's parasitics, then fill, reports and GDS again (`ECO_REROUTE_NETS` names nets to route again) |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views from the routed block, their read-back checks, and the checks on bad inputs (`runs/views.rst`) |
| `make check-tech`, `make check-tech-bad` | the technology set-up run without design input and compared byte for byte, and on two bad copies |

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
