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

Clock tree of `pass8` at SS: `runs/clock_tree_pass8.png`; IR drop map: `runs/ir_pass8.png`.

The picture shows the routed block of release 1.2, run `pass8` (built from
commit 632da11): the input buffer as a 2x2 macro block in the west, the
tape buffer as two columns of four register files in the east with their
own grid, and the 20 x 20 um keep-out at the north-east corner. Standard
cells, fill and the power grid cover the rest of the core.

## Status

The block is not signed off: its sign-off ends in SIGNOFF OPEN, with one
listed miss, clock pin slew at TT. Release 1.2 is commit b2ebf7c, run
`pass8`: one `make signoff` on a clean clone of commit 632da11 with an empty
build folder (3 h 00 min at 8 threads, started at the beginning of a
session, load average 6.4 in the median), then in the same clone, brought
to commit b2ebf7c, `signoff run signoff/jsi.toml --record` and `--release`
on the same block (`runs/release.rst`). Commit b2ebf7c differs from 632da11
only in `signoff/pending`, where it removes the setup row (nothing failed
under it, and the sign-off command fails such a row), and in the run table.

- `make signoff`'s own sign-off run: SIGNOFF FAIL, 27 passed; failed: slack,
  on the pending row alone (every timing item passed); open: clocks.
- `--record`: SIGNOFF OPEN, 27 passed; open: clocks (clock pin slew at TT,
  67.7 ps against 60 ps on 6 of 11,309 pins, listed).
- `--release`: SIGNOFF FAIL, 28 passed; failed: clocks, the listed slew,
  since the release bars allow nothing open.

Setup and hold are met in both modes at every corner for the first time:
func SS setup +4.4 ps and hold +13.3 ps, TT +133.7 and +9.6 ps, FF +183.2
and +3.6 ps. The routed ECO of `make signoff` completed for the first time:
it put one port skew group of 3 registers back onto its leaf (43.8 ps after
the register mean on the sign-off parasitics), added 1 cell, removed 1,
resized 3, moved 6 pins, and routed 15 nets again with no violation after
the router's fifth pass (41 min, 33.3 GB). Releases 1.1 (commit 6a9b208,
run `pass5`) and 1.0 (commit 380f3b9, run `pass3`) are superseded.

Since release 1.2 the tree step places each gate copy by its own
registers (commit fdd7fd8): a copy's registers are halved until each part
spans at most 25 um, and each part is driven by a copy at its centre, so
that no copy stands more than 10 um from its registers' centre
(`runs/clock_tree.rst`, "Gate copies by their registers"). Two attempts at
release 1.3 from clean clones placed beside the locked limits, `pass10`
(commit fdd7fd8) and `pass11` (commit 53fbeb7), built the same block up to
the routed ECO, and in both the ECO wrote nothing, each for a different
cause, so `make signoff` signed off the block before the ECO: SIGNOFF FAIL,
29 passed, lock check passed; failed: slack, hold at FF -1.9 ps on 2 SRAM
address endpoints (`runs/release.rst`, sections 5 and 6):

- `pass10`: the router stopped on a pin without access (`DRT-1231`) under a
  wire split on an edge of its third pass's windows, and the retry's
  incremental global route took the wires of nearly the whole block;
- `pass11`: routing ended clean, but 3 new hold-buffer nets had no global
  route, so the router left them unrouted and the stage stopped on
  `design_is_routed`.

Commit e4a7975 fixes the second cause (`runs/eco.rst`, sections 15 and
16). Its `make eco`, run on a copy of `pass11`'s block (trial
`eco-pass11`), routed clean, and `signoff run signoff/jsi.toml` on the
result gave **SIGNOFF PASS, 29 passed** (lock check not applicable, since
that folder was not beside the locked limits): setup +7.3 ps at func SS,
hold +7.1, +6.5 and +2.8 ps at SS, TT and FF, clock pin slew at TT
44.1 ps, IR drop 2.05% and 1.72%, DRC clean in the sign-off draw and in
seeds 1 to 4, and `make views` and `make check-views` passed 14 of 14 on
it (`runs/release.rst`, section 7; `runs/drc.rst`, section 12;
`runs/views.rst`, section 8).
That is a trial, not a release: release 1.3 needs one `make signoff` of
the current commit from a clean clone, and `--record`, `--release`, the
DRC seeds and the views on its block. Release 1.2 stays the current
release.

Since release 1.1 the flow changed as follows, each for a cause in its
record: input port capture registers whose port paths are short of slack
after the tree are clocked one balancing buffer later, in groups of at
most 8 registers within 10 um (`runs/clock_tree.rst`); the routed ECO puts
back any such group that sign-off parasitics show more than 40 ps after the
register mean, since the port register skew limit is 45.5 ps; slew repair
at global route aims 30% under the limit; supply via arrays narrower than
their cuts are taken out of the power grid (`runs/drc.rst`, section 9); and
the ECO reroutes a net of up to 12 pins on `DRT-1231` and ends repair
rounds that gain nothing (`runs/eco.rst`). Up to placement `pass8`
repeated `pass5` cell for cell.

The records are `runs/release.rst`, `runs/signoff.rst`, `runs/clock_tree.rst`,
`runs/scan.rst`, `runs/eco.rst`, `runs/drc.rst`, `runs/power_grid.rst`,
`runs/rc_fit.rst`, `runs/hold.rst`, `runs/sizing.rst` and `runs/checks.rst`.
The figures of the table below are those of `pass8` (the figures that
`runs/signoff.csv` holds), with `pass5` (commit 6a9b208) in parentheses.

The RTL was frozen at commit c4ea246 and changed once after freeze, in the
depth stack's enable, by a form proven equivalent (specification,
section 1). The outline is fixed at a core of 196.614 x 163.890 um in a die
of 200.934 x 168.210 um (33,799 um2), derived in the specification,
section 12.1. The block is one flat level, so no timing across a hierarchy
is needed. Macro timing (typical view with a 10% derate) and macro power
rest on the typical-only SRAM models and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.1 GHz (909 ps), 27 ps setup uncertainty, 5% OCV, SS | setup WNS +4.4 ps at SS, TNS 0 (-5.3 ps); +133.7 ps at TT, +183.2 ps at FF; shift +5.28 ns | `pass8` sign-off |
| Hold | 8 ps uncertainty, every corner | +13.3 ps at SS, +9.6 ps at TT, +3.6 ps at FF, both modes (+12.8, +9.3, +4.1 ps) | `pass8` sign-off |
| Port register skew | 5% of the period (45.5 ps) from the mean | 38.7 ps at SS, 36.7 ps at TT, 35.5 ps at FF (22.7 ps at SS) | `pass8` sign-off |
| Clock pin slew | at most 60 ps at TT | 67.7 ps on 6 pins behind one gate copy, not met, listed (57.5 ps) | `pass8` sign-off |
| Clock skew (`clk`, all registers) | at most 60 ps at SS | 79.8 ps at SS (382.2 to 462.0 ps, mean 419.5 ps), 60.2 ps at TT (mean 314.1 ps), 55.1 ps at FF (mean 256.8 ps); not met at SS (95.2 ps at SS) | `pass8`, clock table on sign-off parasitics |
| Macro clock lead | about 20 ps ahead of the register mean | 8.1 ps at SS, 9.6 ps at TT, 10.6 ps at FF (9.5 ps at SS) | `pass8`, clock table on sign-off parasitics |
| Accepted words per cycle | 100% under the throughput condition | `accept_rate_pct` 100 | bench `workload` |
| Latency, acceptance to tape | at most 20 cycles | `latency_cycles` 18 | bench `workload` |
| Placed cells | about 66,000, corrected from the estimate of about 50,000 (specification, section 6.5) | 76,644 standard cells (8,131 hold buffers: 1,605 on scan paths, 1,066 at macro inputs, 5,460 functional), plus 5,691 taps (76,397) | `pass8` routed |
| Starting utilization | 53% | 52.99% at the floorplan, 59.8% routed | `pass8` |
| SLVT share | at most 35% of cells | 11.4% of standard cells (11.8%) | `pass8` routed |
| Static IR drop | within 3% per rail | VDD 1.65%, VSS 1.60% (1.66%, 1.60%); macro power is an estimate | `pass8` sign-off |
| Slew | at most 320 ps | 281 ps worst, no pin over (332 ps on 4 pins) | `pass8` sign-off |
| DRC | no class of error beyond a stock block's | 0 router violations, 0 judged markers in the sign-off draw (72 of 357 windows) and in the draw of seed 3, which found 14 V7.AUX.1 markers on the block of release 1.1; other seeds not drawn on this block (`runs/drc.rst`, section 11) | `pass8` sign-off |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | 48.1% within 10%, median ratio 1.013 (47.8%), not met | `pass8`, `runs/checks/rc_correlation.txt` |
| Post-CTS and global-route WNS against sign-off | within 25 ps | 16.4 ps and 2.3 ps (-12.0 and +2.1 ps against +4.4 ps), met | `pass8` |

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
- on the routed block of `pass8`: setup and hold in both modes at every
  corner, electrical (slew and capacitance), port register skew,
  gate-level simulation, equivalence and RTL comparison, structure,
  crossings, placement, macros, grid, routing, corners, parasitics, power,
  IR drop, DRC in its draw, LVS (traced, the kit has no deck), SDC,
  constraints and exceptions;
- the routed ECO in `make signoff`, which completed on `pass8` with clean
  routing;
- sixteen scan chains holding every scan flop, flushed by the project's
  scan shift simulation of the final netlist of `pass8` (`make check-scan`);
- the four-state reset simulation, the SLVT share and the WNS correlation
  on `pass8` (`make check-own`);
- the technology set-up, checked to run without design input
  (`make check-tech`, in CI);
- CI (`make ci`), passed on clean clones of commit 632da11 (13.8 min,
  beside the release run), of commit fdd7fd8 (15.0 min), of commit
  53fbeb7 (13.9 min, beside run `pass11`) and of commit e4a7975
  (12.0 min); the commits after e4a7975 change records only.

What is open, with the cause found for each:
- clock pin slew at TT, 67.7 ps against 60 ps on 6 pins of release 1.2:
  the flow since commit fdd7fd8 places each gate copy by its registers,
  and its blocks read 44.1 ps with no pin over (`pass10`, `pass11`,
  `eco-pass11`); no release has been made from that flow yet;
- the all-register skew, 79.8 ps at SS and 60.2 ps at TT against 60 ps,
  and the macro lead of 8.1 ps against the planned 20 ps
  (`runs/clock_tree.rst`);
- DRC outside the drawn windows: on this block the deck ran the draws of
  seeds 0 and 3 only (both clean; seed 3 found the V7.AUX.1 class on the
  block of release 1.1, which the supply via fix removes);
- the capacitance correlation (48.1%), limited by the spread of the
  per-micron capacitance of single nets (`runs/rc_fit.rst`);
- the placed cell count, 76,644 against the corrected plan of about
  66,000, with 8,131 hold buffers (`runs/hold.rst`);
- the routed ECO in `make signoff`: it wrote nothing in `pass10` and
  `pass11`; the fixes of commits 53fbeb7 and e4a7975 routed clean on the
  trial `eco-pass11`, but no `make signoff` has run with them; the
  branches for a pin without access and for a cell that must move have
  not run since their change, and why the global router gave 3 new nets
  no route was not found (`runs/eco.rst`, sections 15 and 16);
- release 1.3 (one `make signoff` of the current flow from a clean clone
  beside the locked limits, `--record`, `--release`, four further DRC
  seeds and the views) is still to run.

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
