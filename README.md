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

Clock tree of `pass5` at SS: `runs/clock_tree_pass5.png`; IR drop map: `runs/ir_pass5.png`.

The picture shows the routed block of release 1.1, run `pass5` (commit
6a9b208): the input buffer as a 2x2 macro block in the west, the tape buffer
as two columns of four register files in the east with their own grid, and
the 20 x 20 um keep-out at the north-east corner. Standard cells, fill and
the power grid cover the rest of the core.

## Status

The block is not signed off. Release 1.1 is commit 6a9b208, run `pass5`:
one `make signoff` on a clean clone of that commit with an empty build
folder (2 h 54 min at 8 threads, started one hour into a session, load
average 7.3 in the median), then `signoff run signoff/jsi.toml --record`
and `--release` on the same block (`runs/release.rst`). The recorded run
ended in SIGNOFF FAIL: 26 checks passed, slack is open (setup -5.3 ps at
func SS on 7 endpoints, listed) and electrical failed (4 pins of one net at
332 ps against 320 ps, not listed). The release run fails on both. Release
1.0 (commit 380f3b9, run `pass3`) is superseded.

After release 1.1 the flow changed in three places, none yet in a
release (commits 7af0a53, 5c65cab and 159ed7f): input port capture
registers are clocked one balancing step later when their port paths are
short of slack after the tree (`runs/clock_tree.rst`), slew repair at
global route aims 30% under the limit, and supply via arrays narrower than
their cuts are taken out of the grid (`runs/drc.rst`, section 9). The
trial `pass6` (20 ps threshold) was routed from the placement of `pass5`
and judged by the sign-off command's timing group only: electrical passed,
setup at func SS read -9.1 ps on the same port paths, hold at FF
-2.1 ps at one macro input, and clocks failed, both through the new step:
one delayed port register 51.1 ps after the mean against 45.5 ps, and
61.7 ps clock pin slew at TT on 6 pins under one of its buffers
(`runs/clock_tree.rst`). With the 40 ps threshold of commit 159ed7f
(`pass6c`) global route reads +8.5 ps setup and +9.7 ps hold, the first
positive global-route setup of any pass; it has not been routed. No
release run was made in this session; the next one takes these changes.

`make signoff` now builds the block to GDS, extracts it with the sign-off
command alone (`make eco-parasitics`), runs the routed ECO on those
parasitics (`make eco`), and then runs the sign-off command and the
project's own checks. In `pass5` the ECO repaired to -5.0 ps setup (its own
view, test pins free) and buffered the slow net, but its routing stopped on
`DRT-1231` at a gate-copy enable pin in iteration 2, so it wrote no database
and the released block is the flow's routed block without the ECO
(`runs/eco.rst`, section 10). The pending list was committed before the
run without a row for the slow net, on the expectation that the ECO would
repair it; that is why electrical fails rather than stands open.

Since release 1.0 the following changed, each for a cause in its record:
the clock tree is built in SLVT, 92 ps shallower (`runs/clock_tree.rst`);
the depth stack's stage 2 gate enable is formed from registers, a form
proven equivalent (`runs/clock_gates.rst`); the flow's extraction keeps the
kit's via resistances (`flow/technology.rst`); a V1 keep-out around the
cells' own cuts during detailed routing, after which the draw of the DRC
deck judged no marker (`runs/drc.rst`); and the routed ECO keeps the wires
of every net it does not change and now judges and repairs on the sign-off
parasitics of every unchanged net. The cause of its optimistic figures on
`pass3` was found: global-route estimates had replaced those parasitics on
349 unchanged nets, the open hold hop among them (`runs/eco.rst`, section
8). A 20 ps global-route hold margin was tried and withdrawn before a
routed pass, since on the tree of `pass4` it put 9,399 endpoints under it
(`runs/hold.rst`). Up to global routing `pass5` repeated `pass4` exactly;
after detailed routing with the keep-out, setup at SS reads -5.3 ps where
`pass4` read -1.9 ps, on the same port paths.

The records are `runs/release.rst`, `runs/signoff.rst`, `runs/clock_tree.rst`,
`runs/scan.rst`, `runs/eco.rst`, `runs/drc.rst`, `runs/power_grid.rst`,
`runs/rc_fit.rst`, `runs/hold.rst`, `runs/sizing.rst` and `runs/checks.rst`.
The figures of the table below are those of `pass5` (commit 6a9b208, the
figures that `runs/signoff.csv` holds), with `pass4` (commit 41771a7) in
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
| Clock | 1.1 GHz (909 ps), 27 ps setup uncertainty, 5% OCV, SS | setup WNS -5.3 ps, TNS -21.6 ps (7 endpoints, from `m_axis_tready`) at SS; +113.2 ps at TT, +168.9 ps at FF; shift +5.3 ns (-1.9 ps, 4 endpoints) | `pass5` sign-off |
| Hold | 8 ps uncertainty, every corner | +12.8 ps at SS, +9.3 ps at TT, +4.1 ps at FF, both modes (+14.0, +8.9, +4.4 ps) | `pass5` sign-off |
| Port register skew | 5% of the period (45.5 ps) from the mean | 22.7 ps at SS, 17.4 ps at TT and FF (22.7 ps) | `pass5` sign-off |
| Clock pin slew | at most 60 ps at TT | 57.5 ps, no pin over (57.1 ps) | `pass5` sign-off |
| Clock skew (`clk`, all registers) | at most 60 ps at SS | 95.2 ps at SS (383.9 to 479.1 ps, mean 420.5 ps), 68.0 ps at TT (mean 314.4 ps), 56.7 ps at FF (mean 257.0 ps); not met at SS (95.2 ps) | `pass5`, clock table on sign-off parasitics |
| Macro clock lead | about 20 ps ahead of the register mean | 9.5 ps at SS, 10.8 ps at TT, 11.7 ps at FF (9.4 ps at SS) | `pass5`, clock table on sign-off parasitics |
| Accepted words per cycle | 100% under the throughput condition | `accept_rate_pct` 100 | bench `workload` |
| Latency, acceptance to tape | at most 20 cycles | `latency_cycles` 18 | bench `workload` |
| Placed cells | about 66,000, corrected from the estimate of about 50,000 (specification, section 6.5) | 76,397 standard cells (8,034 hold buffers: 1,564 on scan paths, 1,056 at macro inputs, 5,414 functional), plus 5,691 taps (76,397) | `pass5` routed |
| Starting utilization | 53% | 52.99% at the floorplan, 59.8% routed | `pass5` |
| SLVT share | at most 35% of cells | 11.8% of standard cells (11.8%) | `pass5` routed |
| Static IR drop | within 3% per rail | VDD 1.66%, VSS 1.60% (1.66%); macro power is an estimate | `pass5` sign-off |
| Slew | at most 320 ps | 332 ps on 4 pins of one net, not met (the same net in `pass4`) | `pass5` sign-off |
| DRC | no class of error beyond a stock block's | 0 router violations, 0 judged markers in the sign-off draw (72 of 357 windows); on `pass3` seven V1.S.2 places and one V7.AUX.1 array pair were found over four draws (`runs/drc.rst`) | `pass5` sign-off |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | 47.8% within 10%, median ratio 1.016 (47.7%), not met | `pass5`, `runs/checks/rc_correlation.txt` |
| Post-CTS and global-route WNS against sign-off | within 25 ps | 8.9 ps and 10.8 ps (-14.2 and -16.1 ps against -5.3 ps), met | `pass5` |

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
- on the routed block of `pass5`: gate-level simulation, equivalence and RTL
  comparison, structure, crossings, placement, macros, grid, routing,
  corners, parasitics, power, IR drop, DRC in its draw, clocks (clock pin
  slew and port register skew), hold at every corner, LVS (traced, the kit
  has no deck), SDC, constraints and exceptions;
- sixteen scan chains holding every scan flop, flushed by the project's
  scan shift simulation of the final netlist of `pass5` (`make check-scan`);
- the four-state reset simulation, the SLVT share and the WNS correlation
  on `pass5` (`make check-own`);
- one figure for each clock quantity: the figures script gives the `clk`
  mean and spread of the clock table on sign-off parasitics within 0.1 ps
  on `pass5` (420.5 ps, 95.2 ps);
- the technology set-up, checked to run without design input
  (`make check-tech`, in CI);
- CI (`make ci`), passed on a clean clone of the release commit 6a9b208
  (15.8 min, beside the release run) and on a clean clone of commit
  159ed7f (14.5 min); the commits after it change records only.

What is open, with the cause found for each:
- setup at SS, -5.3 ps on 7 endpoints (listed in `signoff/pending`), from
  `m_axis_tready` through about 200 um of stall logic into tape output and
  tape buffer registers. The earlier reading that these registers are
  clocked 50 ps before the mean was wrong: at sign-off their clock arrives
  within about 3 ps of the register mean, and the 50 ps between the port
  budget's reference pin (late, derated by 5%) and the capture pin (early,
  derated by 5%) is mostly the OCV derate on two clock paths that share
  only the `clk` pin. The flow now clocks such capture registers one
  balancing step later (commit 7af0a53, `runs/clock_tree.rst`), which is
  not yet in a release;
- slew on 4 pins of one net in release 1.1 (332 ps against 320 ps), the
  weak scan flop output `u_escape.escape_data[338]` to a far scan input.
  The flow now repairs slew at global route 30% under the limit, since
  sign-off read up to 1.39 times the global-route estimate (commit
  7af0a53), not yet in a release;
- the routed ECO in `make signoff` stopped on `DRT-1231` at the enable pin
  of a gate copy (a net of 5 pins) in its third routing iteration. The
  stage now reroutes a net of up to 12 pins in that case and ends repair
  rounds that gain nothing (commit 7af0a53), not yet run; why the pin
  lost its access is not found (`runs/eco.rst`, sections 10 to 12);
- the all-register skew, 95.2 ps at SS against 60 ps, and the macro lead of
  9.5 ps against the planned 20 ps (`runs/clock_tree.rst`);
- the port skew step of commit 7af0a53 breaks the clocks check in trial
  `pass6` (port register skew 51.1 ps against 45.5 ps, clock pin slew
  61.7 ps against 60 ps at TT), since it limits neither the registers
  behind one buffer nor the lateness with a margin; not fixed;
- DRC: the draw of seed 3 on the release block of release 1.1 finds
  V7.AUX.1 (14 markers at two supply via arrays over the tape buffer), so
  that block fails drc outside the release run's draw. The flow now removes
  supply via arrays narrower than their cuts and checks for them after the
  power grid (commit 5c65cab, `runs/drc.rst`, sections 9 and 10), not yet
  in a release;
- the capacitance correlation (47.8%), limited by the spread of the
  per-micron capacitance of single nets (`runs/rc_fit.rst`);
- the placed cell count, 76,397 against the corrected plan of about
  66,000, with 8,034 hold buffers and 1,260 balancing buffers
  (`runs/hold.rst`).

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
