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

The picture shows the routed block of release 1.5, run `pass15` (made by
`make picture` in that run): the input buffer as a 2x2 macro block in the
west, the tape buffer as two columns of four register files in the east
with their own grid, and the 20 x 20 um keep-out at the north-east corner.
Standard cells, fill and the power grid cover the rest of the core.

## Status

**Release 1.5 is signed off: SIGNOFF PASS** (`signoff run
signoff/jsi.toml --release`, 30 passed, the lock and the record among
them). It is commit 5fa5458, run `pass15` (below). Its RTL has the three
reset mends that release 1.4 lacked. The commits after 5fa5458 change
documents and run records only. One of them corrects the specification's
lag of `MAX_LENGTH_BUSY` after the rise of `rst_n` (section 10.6), which
missed a length written just before or during a short core reset
(`runs/bench.rst`, "Lag of MAX_LENGTH_BUSY after a core reset"). The RTL
and the layout are unchanged by it.

### Release 1.5

Release 1.5 is commit 5fa5458, run `pass15`: `make signoff` at 8
threads on a clean clone of commit 6f4e9cd beside the locked limits, with
an empty build folder, finished on the same block after two commits that
change the pending list and the target's choice of the routed ECO, then
`signoff run signoff/jsi.toml --record` and `--release` on that block
(`runs/release.rst`, section 10). The flow's inputs up to the routed
block are the same at 6f4e9cd and at the release commit.

What changed since release 1.4 (commit ff6e494, run `pass13`):

- **Three reset faults of the APB side mended** (commit 53856c5,
  `runs/bench.rst`, "Reset mends of the APB side"): the port reset of each
  domain is asserted with its synchronizer's output, so an APB access at
  the release of a short `presetn` pulse waits and acts after the reset,
  and `s_axis_tready` and `m_axis_tvalid` fall one `clk` edge earlier;
  `MAX_LENGTH_BUSY` reads 1 while the core reset flag is seen; the core's
  copy of the clear tag is held at its reset value while the APB reset is
  seen. The locked bench's runs `apb_reset` and `core_reset` fail with each
  mend reverted alone and pass with it; the stream side is tested by
  `make check-stream-reset` (in CI), which fails on the old port reset.
  Documents: Ports and Registers, sections 8 and 9; the specification,
  sections 5.1, 5.2, 9.1, 9.3, 10.2 and 10.6; the Integration Notes,
  sections 4.1 and 5.3.
- **The WNS correlation's flow figures** are taken at the end of the tree
  and global-route stages, on the database each hands on, under the
  sign-off mode's constraints (`flow/scripts/signoff_wns.tcl`);
  `checks/wns_correlation.py` reads only those (`bad-wns-flow-mode`).
- **The late port `m_axis_tready`.** With the mended RTL, `pass14`
  (commit 53856c5) missed setup at func SS by 31.9 ps on 123 endpoints,
  every one on a path from `m_axis_tready`, which synthesis had merged
  eight gates deep into the tape packer's row logic. The tape packer,
  tape buffer and tape output now form each next state that follows
  `m_axis_tready` for both of its values and choose last, in
  `jsi_late_select`, which synthesis maps on its own (specification,
  section 6.1; `flow/yosys/synth.tcl`). Each module is proved equal to its
  RTL at 53856c5 (`make check-rtl-equiv`). On `pass15` the worst path from
  the port reads +14.3 ps at func SS as routed, against -31.9 ps.
- **The routed ECO.** It left three nets open on `pass14`'s block
  (`eco-p14`, `eco-p14b`): names with escaped brackets lost their escapes
  in its list of nets to route again, so those nets kept their old wires.
  The list now keeps them (`flow/scripts/eco_nets.tcl`), a new stop ends
  the ECO if any changed net keeps its wires, and `make check-eco-nets`
  (in CI) tests both with a bad case; on the same block the mended ECO
  (`eco-p14c`) left no net open (`runs/eco.rst`, section 24). On `pass15`,
  which met setup and hold as routed, the ECO took setup to -8.4 ps
  (`eco-p15`, section 25), so `make signoff` now runs it only on a block
  that misses setup or hold in the sign-off command's own run
  (`flow/scripts/eco_needed.py`, `make check-eco-needed`). Release 1.5 is
  the block as routed, without the ECO.
- **Spare cells and the metal-only ECO stage** of trials `s1` and `s2`
  (`runs/spares.rst`; `runs/eco.rst`, section 22): 59 clusters of 1,251
  spare cells placed and fixed before global placement, and
  `make eco-metal` for a metal-only change on the signed-off block.

The figures are those of `pass15`'s sign-off run (the figures that
`runs/signoff.csv` holds), with release 1.4 beside each; the clock table,
cells by class and power by group come from the project's scripts on the
release block (`runs/release.rst`, section 10).

| Target | Specification or limit | Release 1.4, `pass13` | Release 1.5, `pass15` |
|---|---|---|---|
| Setup WNS, func SS / TT / FF | met | +11.7 / +127.6 / +178.2 ps | +3.6 / +116.3 / +169.2 ps |
| Setup WNS, shift SS / TT / FF | met | +5.27 / +5.51 / +5.64 ns | +5.31 / +5.52 / +5.64 ns |
| Setup TNS, every mode and corner | 0 | 0 | 0 |
| Hold WNS, SS / TT / FF (both modes) | met | +27.7 / +15.1 / +6.4 ps | +24.0 / +9.5 / +0.3 ps |
| `clk` mean insertion, SS / TT / FF | | 292.2 / 219.8 / 180.6 ps | 291.0 / 219.0 / 180.0 ps |
| `clk` spread, SS / TT / FF | at most 60 ps at SS | 48.6 / 44.0 / 42.9 ps | 56.5 / 48.9 / 44.9 ps |
| Macro clock lead, SS / TT / FF | 15 to 25 ps at SS | 16.9 / 14.9 / 14.0 ps | 19.1 / 15.9 / 14.5 ps |
| Hold buffers | at most 4,000 | 1,312 (scan 237, macro 319, functional 756) | 784 (scan 138, macro 15, functional 631) |
| Placed standard cells | about 66,000 and the 1,251 spares | 67,484 | 68,507 |
| ... logic / buffers and inverters / registers | | 36,828 / 14,720 / 11,309 | 36,837 / 15,207 / 11,309 |
| ... clock tree / clock gates / hold / ties / spares | | 1,861 / 910 / 1,312 / 544 / none | 1,698 / 877 / 784 / 544 / 1,251 |
| Power, sign-off workload at TT | | 147.85 mW | 147.50 mW |
| ... clock network | | 19.26 mW | 18.93 mW (tree 11.89, gate copies 5.41, balancing 1.07, port and macro 0.56) |
| ... registers / logic / hold buffers / spares | | 14.26 / 9.12 / 0.30 mW / none | 14.30 / 9.18 / 0.18 / 0.001 mW |
| ... macros (Liberty + full-rate addition) | | 60.91 + 44.00 mW | 60.91 + 44.00 mW |
| Worst clock pin slew at TT | at most 60 ps | 57.2 ps | 25.3 ps |
| Port register skew, SS / TT / FF | at most 45.5 ps | 31.5 / 25.4 / 22.1 ps | 25.0 / 22.5 / 22.4 ps |
| Static IR drop, VDD / VSS | within 3% per rail | 1.50% / 1.60% | 1.49% / 1.60% |
| Slew | at most 320 ps | 281 ps | 278 ps |
| SLVT share | at most 35% of cells | 9.7% | 10.1% |
| DRC | no class of error beyond a stock block's | 0 judged markers in 37 draws, 306 of 357 windows | 0 judged markers in the sign-off draw; no further draw |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | 47.0%, not met, listed | 47.0%, not met, listed |
| Post-CTS and global-route WNS against sign-off | within 25 ps | 12.5 and 1.9 ps (taken before the tree's last balance, `scan_en` free) | 0.8 and 7.4 ps (stage ends, sign-off mode) |
| Accepted words per cycle | 100% under the throughput condition | 100 | 100 (bench `workload`) |
| Latency, acceptance to tape | at most 20 cycles | 18 | 18 (bench `workload`) |
| Routed ECO | | 2 cells sized up, 255 hold buffers | not run: the routed block met setup and hold |

**Listed, not hidden.**

- **Hold at FF is +0.3 ps** (func and shift): met, with no margin. The
  flow repairs hold at global route with a margin of 7 ps, which read +0.5
  ps there, and the routed ECO, which aims at 8 ps, does not run on a
  block that meets timing (above). The worst path runs from a staging
  register of the tape packer (`g_row[1].g_entry[7].entry_value[1]`) into
  the write data of tape buffer register file `g_macro[3]`, a macro pin
  whose timing view is typical only with a 10% derate.
- **Setup at func SS is +3.6 ps**, 8.1 ps under release 1.4. The worst
  path now runs inside the compactor (`c2_group_offset[43]` to
  `pass_code[6]`); the worst path from `m_axis_tready` reads +14.3 ps.
  Setup at TT and FF is 11.3 and 9.0 ps under release 1.4.
- **The `clk` spread** at SS is 56.5 ps, under the 60 ps of the
  specification but 7.9 ps over release 1.4.
- **The capacitance correlation** stays at 47.0%, listed.

The RTL was frozen at commit c4ea246 and has changed since by forms
proven equivalent (the depth stack's enable; the tape modules' late
choice) and by the three reset mends. The outline is fixed at a core of
196.614 x 163.890 um in a die of 200.934 x 168.210 um (33,799 um2),
derived in the specification, section 12.1. The block is one flat level.
Macro timing (typical view with a 10% derate) and macro power rest on the
typical-only SRAM models and are estimates. The statement of work's
figure of about 50,000 placed cells was an estimate; the function
synthesizes to about 61,900 cells at its lowest legal `TAPE_LANES` of 12,
so the planned size is about 66,000 placed standard cells plus the 1,251
spares (specification, sections 6.5 and 12.5; `runs/sizing.rst`).

The records are `runs/release.rst`, `runs/signoff.rst`, `runs/eco.rst`,
`runs/clock_tree.rst`, `runs/scan.rst`, `runs/drc.rst`,
`runs/power_grid.rst`, `runs/rc_fit.rst`, `runs/hold.rst`,
`runs/sizing.rst`, `runs/views.rst`, `runs/bench.rst`, `runs/spares.rst`,
`runs/ci.rst`, `runs/runs.rst` (the run table) and `runs/checks.rst`.

What is closed:
- the specification, interface, review table and integration notes
  (`doc/`), with the document changes of the reset mends and the
  corrected lag of `MAX_LENGTH_BUSY` after a core reset;
- the RTL of every unit with the three reset mends and the tape modules'
  late choice, each module of the latter proved equal to its RTL at
  53856c5 (`make check-rtl-equiv`, with `make bad-rtl-equiv` failing on a
  planted change); the reference model and the self-checking bench (both
  locked), whose sixteen runs pass, with coverage, mutants and the
  stream reset check (`make check-stream-reset`, in CI);
- the sign-off of the routed block of `pass15`: setup and hold in both modes at every corner, clocks (clock pin slew,
  port register skew), electrical (slew and capacitance), gate-level
  simulation, equivalence and RTL comparison, structure, crossings,
  placement, macros, grid, routing, corners, parasitics, power, IR drop,
  DRC in its draw, LVS (traced, the kit has no deck), SDC, constraints,
  exceptions, faults, goals, record and the lock;
- the routed ECO's net lists (`make check-eco-nets`, in CI) and the
  choice whether it runs (`make check-eco-needed`, in CI); the mended ECO
  left no net open on `pass14`'s block (`eco-p14c`);
- sixteen scan chains holding every scan flop, flushed by the project's
  scan shift simulation of the final netlist (`make check-scan`);
- the four-state reset simulation, the SLVT share, the WNS correlation,
  the figures and the spare cells on `pass15` (`make check-own`);
- the technology set-up, checked to run without design input
  (`make check-tech`, in CI);
- the hand-off views of the release block: `make views`, 14 of 14 checks
  in `make check-views`, and `make check-views-bad` with every case
  failing as expected (`runs/views.rst`, section 11);
- CI (`make ci`, seven targets) passed on a clean clone of the release
  commit 5fa5458 (25.9 min); the commits after it change documents and
  run records only (`runs/ci.rst`).

What is open:
- the capacitance correlation (47.0% against 95%), limited by the spread of
  the per-micron capacitance of single nets (`runs/rc_fit.rst`), listed;
- hold at FF is +0.3 ps on the release block: met, with no margin, since
  the routed ECO that adds hold margin no longer runs on a block that
  meets timing; the ECO judges the nets it changes on placement
  estimates and read 9 to 19 ps over sign-off on `pass14`'s and `pass15`'s
  blocks (`runs/eco.rst`, sections 23 to 25);
- DRC beyond the sign-off draw was not run on `pass15`: its sign-off
  draw is clean, and release 1.4's 37 clean draws are of `pass13`
  (`runs/drc.rst`, section 16);
- `eco-p14`, `eco-p14b` and `eco-p14c` are ECOs on a copy of `pass14`'s
  block, not runs of `make signoff`;
- the sign-off command's `mutants` check failed once in CI with "Text
  file busy" while starting a script it writes itself, and passed on the
  next run of the same commit (`runs/ci.rst`);
- `eco/validator_repeater.patch` applies only to trial `s2`'s block
  (below);
- the lag of `MAX_LENGTH_BUSY` after the rise of `rst_n` in the
  specification, section 10.6, rests on a derivation from the RTL: no
  simulation here measures it, and the locked bench only waits up to 40
  STATUS reads for the flag to clear.

### Earlier releases

Release 1.4 (commit ff6e494, run `pass13`, SIGNOFF PASS in `--record`
and `--release`) is superseded; it has the three reset faults above. Its
run, figures and open items are in `runs/release.rst`, section 9. Release
1.3 (commit dffbd25, run `pass12`), 1.2 (commit b2ebf7c, run `pass8`), 1.1
(commit 6a9b208, run `pass5`) and 1.0 (commit 380f3b9, run `pass3`) came
before it.

The patch `eco/validator_repeater.patch` of the metal-only ECO stage names
nets of trial `s2`'s routed block, which no later layout has. It runs with
the stage of commit 69ed071 on that block (built from commit ccc3881,
`runs/eco.rst`, section 22), stays in the tree, and is outside the build
and CI.

## Building

The project needs these tools on the machine: the sign-off command `signoff`
(the project's sign-off, judged by its last line, SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, and the ASAP7 kit of the
flow. The flow writes everything under `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: bench and mutants, the stream reset check and its bad input, the routed ECO's net lists and their bad input, technology set-up check, flow through global placement, early sign-off, floorplan check with the chains stitched on a copy |
| `make` (`make final`) | the block to GDS (`6_final.odb`, `.gds`, `.v`) from the committed files |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | the flow stages, a database saved after each |
| `make stage STEPS="do-5_1_grt ..."` | the named ORFS steps again on the saved databases, without remaking what they read |
| `make signoff` | a clean build to GDS, the sign-off extraction and slack of the routed block (`make eco-parasitics`), the routed ECO only if that block misses setup or hold there (`flow/scripts/eco_needed.py`), the picture, `signoff run signoff/jsi.toml` and the project's own checks; hours, outside CI |
| `make cell-classes` | the placed cells of the final database by class (judges nothing) |
| `make check-stream-reset`, `make bad-stream-reset` | the stream ports at eight short `rst_n` pulses in an RTL simulation, and the same on the RTL from before the port reset mend, which must fail |
| `make check-own`, `make check-own-bad` | the project's own checks on the current results, and each on a bad input |
| `make check-rtl-equiv`, `make bad-rtl-equiv` | the tape packer, tape buffer and tape output proved equal to their RTL at commit 53856c5 (Yosys, register for register), and the proof on a planted change, which must fail; part of `check-own` and `check-own-bad` |
| `make check-eco-needed` | whether `make signoff` runs the routed ECO, on four reports: a block that meets slack (no ECO), one that misses it (ECO), and two that cannot serve (stop); in `make ci` |
| `make check-eco-nets`, `make bad-eco-nets` | the routed ECO's net lists on an escaped bus-bit name (nets of swapped pins routed again, sign-off parasitics of changed nets left out), and the stop on a list made the old way, which must fire |
| `make check-spares`, `make check-spares-bad` | the spare cells of a database (`SPARE_ODB`, default the final one) against the plan of the specification, section 12.5, and on 15 planted faults |
| `make spare-picture SPARE_RUN=name` | the spare clusters of the routed block with their 25 um reach, in `runs/spares_name.png` |
| `make eco-metal ECO_METAL_PATCH=eco/NAME.patch` | a metal-only change on the signed-off block (`ECO_METAL_BASE`, default the final database): each new gate on the nearest free spare within `ECO_METAL_REACH` um, only the changed nets routed, finished in the flow variant `metal`; judged by `signoff run signoff/jsi_metal.toml` |
| `make eco-metal-bad` | the stage on a gate that no spare provides and on a line that does not parse, each of which must stop it |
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
| `signoff/` | sign-off configuration (`jsi.toml`, and `jsi_metal.toml` for a metal-only change, both on `jsi_common.toml`), locked limits and open items |
| `eco/` | metal-only changes as netlist patches, and the stage's make targets |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout picture |
