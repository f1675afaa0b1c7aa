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

Clock tree of `pass12` at SS: `runs/clock_tree_pass12.png`; IR drop map: `runs/ir_pass12.png`.

The picture shows the routed block of release 1.3, run `pass12` (built
from commit dffbd25): the input buffer as a 2x2 macro block in the west,
the tape buffer as two columns of four register files in the east with
their own grid, and the 20 x 20 um keep-out at the north-east corner.
Standard cells, fill and the power grid cover the rest of the core.

## Status

The block is signed off: **SIGNOFF PASS**. Release 1.3 is commit
dffbd25, run `pass12`: one `make signoff` on a clean clone of commit
dffbd25, placed beside the locked limits, with an empty build folder
(2 h 56 min at 8 threads, started at the beginning of a session), then in
the same clone `signoff run signoff/jsi.toml --record` and `--release`
side by side on the same block (`runs/release.rst`, section 8):

- `make signoff`'s own sign-off run: SIGNOFF PASS, 30 passed, the lock
  check among them; not applicable: frozen, antenna, rebuilt, levels.
- `--record`: SIGNOFF PASS, 29 passed (record not applicable).
- `--release`: SIGNOFF PASS, 30 passed.
- The project's own scripts passed (four-state reset, SLVT share, WNS
  correlation, figures, scan shift of 16 chains), apart from the
  capacitance correlation, 47.2% against 95%, which is listed as pending
  together with the placed cell count.

Release 1.3 stays the current release until release 1.4 signs off, and
commit dffbd25 builds it. The flow on `main` has changed since then for
release 1.4 and has not been through a release run yet (see "Release 1.4
in progress" below).

Setup and hold are met in both modes at every corner: func SS setup
+7.3 ps and hold +7.1 ps, TT +135.3 and +6.5 ps, FF +186.6 and +2.8 ps.
Clock pin slew at TT, the miss of release 1.2, reads 44.1 ps with no pin
over 60 ps, since the tree step places each gate copy by its own
registers (commit fdd7fd8; `runs/clock_tree.rst`, "Gate copies by their
registers"): the farthest of the 1,107 copies stands 10.0 um from its
registers' centre. DRC passed in the sign-off draw and in four further
seeds (`runs/drc.rst`, section 13), and `make views`, `make check-views`
and `make check-views-bad` ran on the release block
(`runs/views.rst`, section 9).

Two attempts before it, `pass10` (commit fdd7fd8) and `pass11` (commit
53fbeb7), built the same block up to the routed ECO, and in both the ECO
wrote nothing, each for a different cause, so their sign-off ended
SIGNOFF FAIL on hold at FF (-1.9 ps, `runs/release.rst`, sections 5 and
6). Commit 53fbeb7 fixed the first cause (a pin without access under a
wire split on an edge of the router's third pass's windows) and commit
e4a7975 the second (3 new hold-buffer nets without a global route, since
the incremental global route starts after repair; `runs/eco.rst`,
sections 15 to 17). The trial `eco-pass11` checked the second fix on a
copy of `pass11`'s block; the final DEF of `pass12` equals that trial's.
Release 1.2 (commit b2ebf7c, run `pass8`), 1.1 (commit 6a9b208, run
`pass5`) and 1.0 (commit 380f3b9, run `pass3`) are superseded.

Since release 1.1 the flow changed as follows, each for a cause in its
record: input port capture registers whose port paths are short of slack
after the tree are clocked one balancing buffer later, in groups of at
most 8 registers within 10 um (`runs/clock_tree.rst`); the routed ECO puts
back any such group that sign-off parasitics show more than 40 ps after the
register mean, since the port register skew limit is 45.5 ps; slew repair
at global route aims 30% under the limit; supply via arrays narrower than
their cuts are taken out of the power grid (`runs/drc.rst`, section 9);
gate copies are placed by their own registers; and the ECO reroutes a net
of up to 12 pins on `DRT-1231`, extends wires split on the window edges of
all three incremental router passes, gives nets without a global route
guides of their own, and ends repair rounds that gain nothing
(`runs/eco.rst`).

The records are `runs/release.rst`, `runs/signoff.rst`, `runs/clock_tree.rst`,
`runs/scan.rst`, `runs/eco.rst`, `runs/drc.rst`, `runs/power_grid.rst`,
`runs/rc_fit.rst`, `runs/hold.rst`, `runs/sizing.rst` and `runs/checks.rst`.
The figures of the table below are those of `pass12` (the figures that
`runs/signoff.csv` holds), with `pass8` (commit 632da11, release 1.2) in
parentheses.

The RTL was frozen at commit c4ea246 and changed once after freeze, in the
depth stack's enable, by a form proven equivalent (specification,
section 1). The outline is fixed at a core of 196.614 x 163.890 um in a die
of 200.934 x 168.210 um (33,799 um2), derived in the specification,
section 12.1. The block is one flat level, so no timing across a hierarchy
is needed. Macro timing (typical view with a 10% derate) and macro power
rest on the typical-only SRAM models and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.1 GHz (909 ps), 27 ps setup uncertainty, 5% OCV, SS | setup WNS +7.3 ps at SS, TNS 0 (+4.4 ps); +135.3 ps at TT, +186.6 ps at FF; shift +5.28 ns | `pass12` sign-off |
| Hold | 8 ps uncertainty, every corner | +7.1 ps at SS, +6.5 ps at TT, +2.8 ps at FF, both modes (+13.3, +9.6, +3.6 ps) | `pass12` sign-off |
| Port register skew | 5% of the period (45.5 ps) from the mean | 28.2 ps at SS, 25.3 ps at TT, 23.8 ps at FF (38.7 ps at SS) | `pass12` sign-off |
| Clock pin slew | at most 60 ps at TT | 44.1 ps, 0 of 11,309 pins over (67.7 ps on 6 pins) | `pass12` sign-off |
| Clock skew (`clk`, all registers) | at most 60 ps at SS | 83.8 ps at SS (385.1 to 468.9 ps, mean 421.7 ps), 57.4 ps at TT (mean 315.1 ps), 46.5 ps at FF (mean 257.4 ps); not met at SS (79.8 ps at SS) | `pass12`, clock table on sign-off parasitics |
| Macro clock lead | about 20 ps ahead of the register mean | 6.1 ps at SS, 7.6 ps at TT, 8.6 ps at FF (8.1 ps at SS) | `pass12`, clock table on sign-off parasitics |
| Accepted words per cycle | 100% under the throughput condition | `accept_rate_pct` 100 | bench `workload` |
| Latency, acceptance to tape | at most 20 cycles | `latency_cycles` 18 | bench `workload` |
| Placed cells | about 66,000, corrected from the estimate of about 50,000 (specification, section 6.5) | 77,064 standard cells (8,371 hold buffers: 1,657 on scan paths, 1,229 at macro inputs, 5,485 functional), plus 5,691 taps (76,644) | `pass12` routed |
| Starting utilization | 53% | 52.99% at the floorplan, 60.1% routed | `pass12` |
| SLVT share | at most 35% of cells | 11.7% of standard cells (11.4%) | `pass12` routed |
| Static IR drop | within 3% per rail | VDD 2.05%, VSS 1.72% (1.65%, 1.60%); macro power is an estimate | `pass12` sign-off |
| Slew | at most 320 ps | 277 ps worst, no pin over (281 ps) | `pass12` sign-off |
| DRC | no class of error beyond a stock block's | 0 router violations, 0 judged markers in the sign-off draw and in seeds 1 to 4 (72 of 357 windows each; `runs/drc.rst`, section 13) | `pass12` sign-off and seeds |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | 47.2% within 10%, median ratio 1.017 (48.1%), not met | `pass12`, `runs/checks/rc_correlation.txt` |
| Post-CTS and global-route WNS against sign-off | within 25 ps | 19.4 ps and 6.0 ps (-12.1 and +13.3 ps against +7.3 ps), met | `pass12` |

### Release 1.4 in progress

The flow on `main` builds a new clock tree to recover area and power
(`runs/clock_tree.rst`, section 13; `runs/hold.rst`, sections 8 and 9):
one tree for every register, with each clock gate copied for groups of at
most 16 of its registers within 25 um, fed from their main leaf; the tree
builder's dummy loads and emptied leaves removed; the tree balanced and
the macro clock taps chosen on a trial global route at the end of the tree
stage, because the placement estimate placed the register arrivals of
`pass12` up to 54 ps away from sign-off; the input port capture registers
chosen again after that balance; and hold repaired once, at global route,
with the kit's delay cell `HB4xp67` at a margin of 7 ps, the 99th
percentile of the measured estimate-to-sign-off gap. The changed
clocking plan (specification, section 8.1) was reviewed before any
release run, and its four findings are in `doc/design_review.rst`,
section 3.

On the placement of `pass12`, trial `t16` (the flow of commit 3a66b71)
was routed and checked by the sign-off command's parasitics, slack,
clocks, electrical, power and routing checks, without the routed ECO
(`runs/clock_tree.rst`, section 13.4). These are trial figures, not a
release: the release run of 1.4 has not started.

| Figure | Target | Release 1.3, `pass12` | Trial `t16`, routed, no ECO |
|---|---|---|---|
| `clk` mean insertion, SS / TT / FF | | 421.7 / 315.1 / 257.4 ps | 293.4 / 220.9 / 181.6 ps |
| `clk` spread, SS / TT / FF | at most 60 ps at SS | 83.8 / 57.4 / 46.5 ps | 47.5 / 43.4 / 42.4 ps |
| Macro lead, SS / TT / FF | 15 to 25 ps at SS | 6.1 / 7.6 / 8.6 ps | 17.4 / 15.4 / 14.5 ps |
| Hold cells | at most 4,000 | 8,371 | 1,057 (scan 185, macro 186, functional 686), before the ECO |
| Power | below 160.55 mW | 160.55 mW | 147.78 mW (clock network 19.26 mW against 30.55 mW) |
| Setup func SS | no worse than +7.3 ps | +7.3 ps | +2.6 ps before the ECO |
| Hold func FF | no worse than +2.8 ps | +2.8 ps | -9.5 ps, 14 endpoints, before the ECO |
| Placed standard cells | about 66,000 | 77,064 | 67,229 |
| Worst TT clock pin slew | at most 60 ps | 44.1 ps | 57.2 ps |
| Port register skew at SS | at most 45.5 ps | 28.2 ps | 30.7 ps |

Open for release 1.4: the routed ECO has not run on a block of the new
flow, and must clear the 14 hold misses at FF and raise setup at SS by
4.7 ps to be no worse than release 1.3; the worst clock pin reads 57.2 ps
at TT, under the 60 ps limit but over the 55 ps goal that release 1.3 met
at global route; DRC was drawn once on `t16` (seed 0, 72 windows, no
judged marker; `runs/drc.rst`, section 15), not on a release block; and the
release run itself is still to start, at the beginning of a session.

The statement of work's figure of about 50,000 placed cells was an
estimate. At `TAPE_LANES` 12, its lowest legal value, the function
synthesizes to 61,711 cells, so the planned size is corrected to the
synthesized function plus repair, tree and hold cells, about 66,000 placed
standard cells (specification, section 6.5; `runs/sizing.rst`).

What is closed:
- the specification, interface, review table and integration notes (`doc/`);
- the RTL of every unit, frozen and changed once since, with a form proven
  equivalent; the reference model and the self-checking bench, whose twelve
  runs pass, with mutants (29 of 30; the survivor proven unobservable by
  `make check-mutant-equiv`), coverage (lines and branches 100%) and the
  planted throughput fault passing;
- the sign-off of the routed block of `pass12`, SIGNOFF PASS in
  `make signoff`, `--record` and `--release`: setup and hold in both modes
  at every corner, clocks (clock pin slew, port register skew), electrical
  (slew and capacitance), gate-level simulation, equivalence and RTL
  comparison, structure, crossings, placement, macros, grid, routing,
  corners, parasitics, power, IR drop, DRC in its draw, LVS (traced, the
  kit has no deck), SDC, constraints, exceptions and the lock;
- DRC in four further seeds on the release block;
- the routed ECO in `make signoff`, which completed on `pass12` with clean
  routing after 1 attempt;
- sixteen scan chains holding every scan flop, flushed by the project's
  scan shift simulation of the final netlist of `pass12` (`make check-scan`);
- the four-state reset simulation, the SLVT share and the WNS correlation
  on `pass12` (`make check-own`);
- the hand-off views of the release block (`make views`, 14 of 14 checks
  in `make check-views`, and `make check-views-bad`);
- the technology set-up, checked to run without design input
  (`make check-tech`, in CI);
- CI (`make ci`), passed on clean clones of commit 53fbeb7 (13.9 min,
  beside run `pass11`), of commit e4a7975 (12.0 min), of commit dffbd25
  (13.8 min, the release commit), of commit a66ce74 (11.3 min) and of
  commit 568fc28 (14.7 min, with the release 1.4 candidate flow); the
  commits after 568fc28 change records only.

What is open, with the cause found for each:
- the all-register skew, 83.8 ps at SS against 60 ps (57.4 ps at TT),
  and the macro lead of 6.1 ps against the planned 20 ps in release 1.3;
  the release 1.4 flow meets both on the routed trial `t13` (52.1 ps and
  17.1 ps), which a release run has still to confirm; neither is a bar of
  the sign-off command;
- DRC outside the drawn windows: the five draws on the release block
  covered 197 of the 357 windows together, all clean, and 160 windows,
  66 of the 77 over the input buffer macros among them, were never drawn
  (`checks/drc_windows.py`; `runs/drc.rst`, section 14);
- the capacitance correlation (47.2%), limited by the spread of the
  per-micron capacitance of single nets (`runs/rc_fit.rst`), listed;
- the placed cell count, 77,064 against the corrected plan of about
  66,000, with 8,371 hold buffers (`runs/hold.rst`), listed;
- the routed ECO's branches for a pin without access (`DRT-1231`) and for
  a cell that must move both worked on a planted copy of the release
  block, clean after 4 attempts, but moving a cell did not cure a stop
  caused by a wire end on the pin's own net, and only the first reported
  pin is handled per attempt (`runs/eco.rst`, section 18); why 2 of the 5
  new nets of the ECO got a global route while 3 did not was not found
  (section 17).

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
| `make signoff` | a clean build to GDS, the sign-off extraction (`make eco-parasitics`), the routed ECO, the picture, `signoff run signoff/jsi.toml` and the project's own checks; hours, outside CI |
| `make check-own`, `make check-own-bad` | the project's own checks on the current results, and each on a bad input |
| `make check-scan`, `make check-scan-bad` | the scan shift simulation of the final netlist, and on two planted chain faults |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check |
| `make picture` | the layout picture in `runs/`, of the routed block once it exists |
| `make ir-picture IR_RUN=name` | the static IR drop map of the last sign-off run, in `runs/ir_name.png` |
| `make tree-picture TREE_RUN=name` | the clock tree with each sink's arrival at SS, in `runs/clock_tree_name.png` |
| `make eco` | the routed ECO on the last sign-off run's parasitics (or `ECO_SPEF_DIR`), then fill, reports and GDS again (`ECO_REROUTE_NETS` names nets to route again) |
| `make probe-grt-incremental` | a probe, not a check: guides that the incremental global route gives to nets made before and after it starts, on the routed database (`runs/eco.rst`, section 17) |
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
