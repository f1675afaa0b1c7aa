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

Clock tree of `pass13` at SS: `runs/clock_tree_pass13.png`; IR drop map: `runs/ir_pass13.png`.

The picture shows the routed block of release 1.4, run `pass13` (built
from commit ff6e494): the input buffer as a 2x2 macro block in the west,
the tape buffer as two columns of four register files in the east with
their own grid, and the 20 x 20 um keep-out at the north-east corner.
Standard cells, fill and the power grid cover the rest of the core.

## Status

**The head of `main` is not signed off.** Its RTL mends three reset faults
of the APB side, and its layout, run `pass14` finished by the routed ECO
`eco-p14b`, ends at SIGNOFF OPEN: setup at func SS misses by 15.7 ps on
paths from the input port `m_axis_tready`, and the routed ECO left three
nets open. `signoff/pending` names each failing item, which is all that
makes the verdict OPEN rather than FAIL. The last
signed-off block is release 1.4 (commit ff6e494, run `pass13`,
SIGNOFF PASS, below), which has those three faults.

### Reset mends and the layout of `main`

Three faults of the reset logic were mended at their cause in commit
53856c5 (`runs/bench.rst`, section "Reset mends of the APB side"):

- The port reset of each domain is now asserted with the reset
  synchronizer's output, not one cycle after it. An APB access whose
  setup phase ends at the first `pclk` edge after a short `presetn` pulse
  now waits for the reset and acts after it, and `s_axis_tready` and
  `m_axis_tvalid` fall one `clk` edge earlier after `rst_n` falls.
- `MAX_LENGTH_BUSY` also reads 1 while the core reset flag is seen.
- The core's copy of the clear tag is held at its reset value while the
  APB reset is seen, so `CLEAR_BUSY` stays 0 after a short `presetn` pulse.

The locked bench's runs `apb_reset` and `core_reset` test them; each fails
with its mend reverted alone, and all 16 runs pass on the mended RTL. The
stream-port side of the first mend has no run in the locked bench, so the
project's own check `make check-stream-reset` (in `make ci`) tests it; it
passes on the mended RTL and fails 16 times in 8 pulses on the old port
reset. The documents were brought in line: Ports and Registers, sections 8
and 9, the specification, sections 5.1, 5.2, 9.1, 9.3, 10.2 and 10.6, and
the Integration Notes, sections 4.1 and 5.3.

The post-CTS and global-route WNS of the correlation target are now taken
at the end of each stage, on the database that it hands on, under the
sign-off mode's constraints (`flow/scripts/signoff_wns.tcl`); before, the
post-CTS figure came from a tree that the stage then balanced again, and
both were timed with `scan_en` free. `checks/wns_correlation.py` reads only
figures taken that way, and fails on the old lines (`bad-wns-flow-mode`).

**Layout.** `pass14` is `make signoff` at 8 threads on a clean clone of
commit 53856c5 beside the locked limits (2 h 23 min). Its stages ran to a
routed block with 0 router violations, but the paths from `m_axis_tready`
into the tape packer's rows, the tape buffer and the tape output read
-31.9 ps at func SS on the sign-off parasitics, and its routed ECO stopped
on `GRT-0013` (`runs/eco.rst`, section 23). The ECO was then changed to
act on the cause: registers and clock gate copies that capture a slow
port path are clocked one balancing step later on the sign-off
parasitics, within 40 ps of the register mean, and setup repair no longer
removes buffers. `eco-p14` is that ECO (commit cdd086a) on a copy of
`pass14`'s routed block, followed by the sign-off command on the result.
The flow up to routing is the same at 53856c5 and at cdd086a, so `make
signoff` on cdd086a would repeat `pass14` up to the ECO; that was not run
end to end.

The routed blocks of `eco-p14` and `eco-p14b` are in `runs/jsi_routed_eco_p14.png` and `runs/jsi_routed_eco_p14b.png`. Their
figures are those of the sign-off command on each block (`runs/eco.rst`,
section 23; `runs/runs.rst`).

The last column, `eco-p14b`, is the ECO of commit 4320475 on the same
block, without pin swaps; its sign-off figures other than those below
equal `eco-p14`'s within 0.2 ps, 0.01 mW and 2 placed cells (`runs/eco.rst`, section 23.4).

| Figure (sign-off parasitics) | Limit or 1.4 | Release 1.4, `pass13` | `pass14`, no ECO | `eco-p14` | `eco-p14b` |
|---|---|---|---|---|---|
| Setup WNS, func SS / TT / FF | met | +11.7 / +127.6 / +178.2 ps | **-31.9** / +91.7 / +154.3 ps | **-20.1** / +100.0 / +148.8 ps | **-15.7** / +99.3 / +147.2 ps |
| Setup endpoints missed at func SS | 0 | 0 | 123 (-1,386 ps in all) | 49 (-373 ps in all) | 31 (-174 ps in all) |
| Setup WNS, shift SS / TT / FF | met | +5.27 / +5.51 / +5.64 ns | +5.23 / +5.45 / +5.58 ns | +5.23 / +5.45 / +5.58 ns |
| Hold WNS, func SS / TT / FF | met | +27.7 / +15.1 / +6.4 ps | +19.1 / +8.0 / **-1.7** ps | +27.4 / +14.6 / +7.4 ps |
| Routing and LVS opens | 0 | 0 | 0 | **3** (`beat_data[236]`, `[298]`, `[313]`) |
| Power, sign-off workload at TT | release 1.4: 147.85 mW | 147.85 mW | 146.97 mW | 147.13 mW |
| ... clock power (sign-off command) | | not recorded | 18.39 mW | 18.52 mW |
| Placed cells | | 67,484 (cell classes) | 68,208 (sign-off command) | 68,449 (sign-off command) |
| Port register skew, worst corner | under 45.5 ps | 31.5 ps | 38.0 ps | 38.0 ps |
| Static IR drop, worst rail | within 3% | 1.60% | 1.60% | 1.60% |
| DRC in the sign-off draw | passed | passed | passed | passed |
| Post-CTS / global-route WNS against sign-off | within 25 ps | 12.5 / 1.9 ps (old measure) | 14.3 / 14.8 ps | **26.1 / 26.6 ps** |
| Routing and LVS opens, `eco-p14b` | 0 | | | | **3**, the same nets |
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL: slack, record | FAIL: slack, routing, lvs, parasitics, record | OPEN: the same five, each on the pending list |

**Misses and their causes.**

- **Setup at func SS**, -15.7 ps on 31 endpoints of `eco-p14b` and -20.1
  ps on 49 of `eco-p14` (-31.9 ps on 123 before the ECO). Every failing path starts at the input port
  `m_axis_tready` and ends in the tape packer's rows, the tape buffer, the
  tape output's `keep` registers or the clock gate copies of its data
  gate. In `pass14`'s placement these paths cross up to about 160 um
  (from the pin at (197.7, 109.4) um to `row_error_offset[51]` at
  (129.4, 15.4) um), the budget of 410 ps counts from the register mean,
  and the capture clock takes the early derate while the budget's
  reference takes the late one. Repair at global route ended at -43.8 ps
  in the flow's view, where `pass13` and `s2` had ended at +13.6 and
  +12.8 ps. Both the mended RTL's new netlist and the flow changes made
  after `s2` (tied spare clocks, gate copies split at macros, earlier
  macro taps) changed this run, and which of them moved these paths was
  not found; they have been the binding paths in every run. The ECO's
  port capture step moved 164 registers and gate copies one or two balancing steps later, up to 36.2
  ps after the mean, and setup repair gained the rest; the remaining
  `keep` registers already sat 35 ps after the mean. The ECO's own view
  read -6.1 ps, 14 ps over sign-off, on placement estimates of the
  changed nets.
- **Three open nets** after the ECO (`routing` and `lvs` opens,
  `parasitics`): `beat_data[236]`, `[298]` and `[313]`, each on a pin
  that setup repair swapped on a commutative cell (pins swapped on 50
  instances in the three rounds). The ECO kept those nets' extracted
  parasitics and wires as if unchanged (`STA-1651`, "_087611_ not connected to net
  beat_data[236]", in its log). Commit 4320475 took pin swaps out of the
  ECO's setup repair, but `eco-p14b` left the same three nets open with
  the same warnings, so swaps are not the cause; why the ECO's change
  list misses these nets was not found (`runs/eco.rst`, section 23.4).
- **Hold at FF** before the ECO, -1.7 ps on 4 endpoints (`pass14`), which
  the ECO repaired (+7.4 ps).
- **WNS correlation**, now measured at each stage's end under the
  sign-off mode: 14.3 and 14.8 ps against `pass14` as routed, met; 26.1
  and 26.6 ps against `eco-p14` and 30.5 and 31.0 ps against `eco-p14b`,
  over the 25 ps limit, because the ECO gained 11.8 and 16.2 ps over the
  routed block. The post-CTS
  figure is taken after the tree's balance on the trial global route,
  which no repair follows in that stage (`runs/checks.rst`, section 5).
- **Clock spread**: the `clk` arrivals of `eco-p14` span 65.3 ps at SS
  (260.5 to 325.8 ps, `checks/figures.py`), over the 60 ps target of the
  tree; the clock table, which measured release 1.4's 48.6 ps, and the
  macro clock lead were not run on it.
- **Record**: `runs/signoff.csv` holds release 1.4's figures; `eco-p14`
  differs in setup slack and in the count of excepted endpoints (732
  against 660).

The patch `eco/validator_repeater.patch` of the metal-only ECO stage names
nets of trial `s2`'s routed block, which no later layout has. It runs with
the stage of commit 69ed071 on that block (built from commit ccc3881,
`runs/eco.rst`, section 22), stays in the tree, and is outside the build
and CI.

The trial `s2` of the spare cells and the metal-only ECO stage is
recorded in `runs/spares.rst`; its figures are superseded by `pass14`,
whose flow adds the tied spare clocks and the other changes listed there.

### Release 1.4

Release 1.4 is signed off: **SIGNOFF PASS**. It is commit
ff6e494, run `pass13`: one `make signoff` on a clean clone of commit
ff6e494, placed beside the locked limits, with an empty build folder
(1 h 58 min at 8 threads, started 48 minutes into a session), then in the
same clone `signoff run signoff/jsi.toml --record` and, after it,
`--release` on the same block (`runs/release.rst`, section 9):

- `make signoff`'s own sign-off run: SIGNOFF FAIL, 29 passed, the lock
  check among them; failed: `record` alone, because `runs/signoff.csv`
  still held release 1.3's figures, and the new block's power (147.85
  against 160.55 mW), cell area (9,841 against 10,732 um2) and wire length
  (557,580 against 581,110 um) lie more than 2% below them. The trials had
  shown the lower power, and the release commit's pending list should have
  named `record`; it did not.
- `--record`: SIGNOFF PASS, 29 passed (13 min 49 s); it wrote the figures of `pass13` into
  `runs/signoff.csv`.
- `--release`: SIGNOFF PASS, 30 passed, the record check among them (17 min 36 s).
- The project's own scripts passed (four-state reset, SLVT share, WNS
  correlation, figures, scan shift of 16 chains), apart from the
  capacitance correlation, 47.0% against 95%, which is listed as pending.

Release 1.4 recovers area and power on a shallower and balanced clock
tree, with the RTL frozen. Release 1.3 (commit dffbd25, run `pass12`) is
superseded; 1.2 (commit b2ebf7c, run `pass8`), 1.1 (commit 6a9b208, run
`pass5`) and 1.0 (commit 380f3b9, run `pass3`) before it.

The figures below are those of `pass13` (the figures that
`runs/signoff.csv` holds), with release 1.3 (`pass12`) beside each. The
clock figures come from the clock table on the sign-off parasitics
(`flow/scripts/clock_table.tcl`), the cells by class from
`make cell-classes`, the hold buffers by class from
`checks/hold_classes.tcl` and the power by group from
`checks/power_groups.tcl`, each run on the release block.

| Target | Specification or release 1.4 target | Release 1.3, `pass12` | Release 1.4, `pass13` |
|---|---|---|---|
| Setup WNS, func SS / TT / FF | met; no worse than release 1.3 | +7.3 / +135.3 / +186.6 ps | +11.7 / +127.6 / +178.2 ps |
| Setup WNS, shift SS / TT / FF | met | +5.28 / +5.51 / +5.64 ns | +5.27 / +5.51 / +5.64 ns |
| Setup TNS, every mode and corner | 0 | 0 | 0 |
| Hold WNS, SS / TT / FF (both modes) | met; no worse than release 1.3 | +7.1 / +6.5 / +2.8 ps | +27.7 / +15.1 / +6.4 ps |
| `clk` mean insertion, SS / TT / FF | | 421.7 / 315.1 / 257.4 ps | 292.2 / 219.8 / 180.6 ps |
| `clk` spread, SS / TT / FF | at most 60 ps at SS | 83.8 / 57.4 / 46.5 ps | 48.6 / 44.0 / 42.9 ps |
| Macro clock lead, SS / TT / FF | 15 to 25 ps at SS | 6.1 / 7.6 / 8.6 ps | 16.9 / 14.9 / 14.0 ps |
| Hold buffers | at most 4,000 | 8,371 (scan 1,657, macro 1,229, functional 5,485) | 1,312 (scan 237, macro 319, functional 756) |
| Placed standard cells | about 66,000, listed while over 69,300 | 77,064 | 67,484 |
| ... logic / buffers and inverters / registers | | 36,827 / 14,822 / 11,309 | 36,828 / 14,720 / 11,309 |
| ... clock tree / clock gates / hold / ties | | 4,084 / 1,107 / 8,371 / 544 | 1,861 / 910 / 1,312 / 544 |
| Power, sign-off workload at TT | below 160.55 mW | 160.55 mW | 147.85 mW |
| ... clock network | | 30.55 mW | 19.26 mW |
| ... registers / logic / hold buffers | | 14.22 / 8.99 / 1.88 mW | 14.26 / 9.12 / 0.30 mW |
| ... macros (Liberty + full-rate addition) | | 60.91 + 44.00 mW | 60.91 + 44.00 mW |
| Worst clock pin slew at TT | at most 60 ps | 44.1 ps | 57.2 ps |
| Port register skew, SS / TT / FF | at most 45.5 ps | 28.2 / 25.3 / 23.8 ps | 31.5 / 25.4 / 22.1 ps |
| Static IR drop, VDD / VSS | within 3% per rail | 2.05% / 1.72% | 1.50% / 1.60% |
| Slew | at most 320 ps | 277 ps | 281 ps |
| SLVT share | at most 35% of cells | 11.7% | 9.7% |
| DRC | no class of error beyond a stock block's | 0 judged markers in 5 draws, 197 of 357 windows | 0 judged markers in 37 draws (seed 0 three times, seeds 1 to 24 and 101 to 110), 306 of 357 windows (`runs/drc.rst`, section 16) |
| Global-route capacitance against OpenRCX | within 10% for 95% of nets over 20 um | 47.2%, not met, listed | 47.0%, not met, listed |
| Post-CTS and global-route WNS against sign-off | within 25 ps | 19.4 and 6.0 ps | 12.5 and 1.9 ps |
| Accepted words per cycle | 100% under the throughput condition | 100 | 100 (bench `workload`) |
| Latency, acceptance to tape | at most 20 cycles | 18 | 18 (bench `workload`) |
| Starting utilization | 53% | 52.99% at the floorplan | the same floorplan |
| Routed ECO | | 5 hold buffers, 10 nets routed again, clean after 1 attempt | 2 cells sized up, 255 hold buffers, 514 nets routed again, clean after 1 attempt |

The power figure of the sign-off command adds the specification's
full-rate macro power (44 mW for the twelve macros) to Liberty's; the
groups are taken at TT on the sign-off workload (`runs/clock_tree.rst`,
section 12 for release 1.3; `runs/release.rst`, section 9 for 1.4).

Every target of release 1.4 is met on `pass13` but two comparisons with
release 1.3, which are listed here and not hidden in the table's verdict:

- Setup at func TT and FF reads 7.7 and 8.4 ps below release 1.3 (+127.6
  against +135.3 ps, +178.2 against +186.6 ps). Both worst paths run from
  the input port `m_axis_tready` to the read enable of a tape buffer
  register file, whose clock pin now leads the registers by the planned
  15 ps where it led by 8 ps; the lead comes off every path into a macro
  (`runs/eco.rst`, section 19.2). At SS, the corner that binds, setup rose
  from +7.3 to +11.7 ps.
- The worst clock pin at TT reads 57.2 ps, under the 60 ps limit but over
  the 55 ps that release 1.3 kept at global route. The pin is one of two
  registers on a gate copy (`u_tape_packer.g_row[1].g_entry[7]`,
  `ICGx8DC`) whose net carries 13.6 fF of routed wire over a box of 15.9 x
  5.7 um, a detour of about four times its length; the other register
  reads 13.1 ps. It was not repaired.

What changed in the flow since release 1.3, and why (`runs/clock_tree.rst`,
section 13; `runs/hold.rst`, sections 8 to 10; `runs/eco.rst`, section 19):

- One clock tree for every register. Each clock gate is copied for groups
  of at most 16 of its registers within 25 um, fed from their main leaf, and
  the tree builder's dummy loads and emptied leaves are removed. In release
  1.3 the tree builder built one tree for the clock gates, one for the free
  registers and one subtree below each gate, balanced with delay buffers
  and 1,113 dummy loads, so that a gated register paid both; the tree
  depth that launch and capture did not share set 4,933 of the 8,371 hold
  buffers.
- Long clock nets (over 30 um) are driven by `BUFx12`, and the tree is
  balanced and the macro clock taps are chosen on a trial global route at
  the end of the tree stage, since the placement estimate placed the
  register arrivals of `pass12` up to 54 ps away from sign-off, while the
  global-route estimate followed sign-off at a near-constant offset
  (-45.1 ps, standard deviation 3.8 ps, correlation 0.951).
- The macro clock pins are tapped about 20 ps ahead of the register mean
  (specification, section 8.1), and the input port capture registers are
  chosen again after the balance.
- Hold is repaired once, at global route, with the kit's delay cell
  `HB4xp67` at a margin of 7 ps, the 99th percentile of the measured
  estimate-to-sign-off gap; the tree stage repairs setup alone.
- The routed ECO aims at 10 ps of setup and 8 ps of hold margin, so that
  setup and hold end no worse than in release 1.3; at 5 ps of hold margin
  a trial on the routed block of `t16` ended at +1.8 ps at FF, 3.2 ps under
  the ECO's own view.

The RTL was frozen at commit c4ea246 and changed once after freeze, in the
depth stack's enable, by a form proven equivalent (specification,
section 1). It changed once more after release 1.4, in the three reset
mends above (commit 53856c5). The outline is fixed at a core of 196.614 x 163.890 um in a die
of 200.934 x 168.210 um (33,799 um2), derived in the specification,
section 12.1. The block is one flat level, so no timing across a hierarchy
is needed. Macro timing (typical view with a 10% derate) and macro power
rest on the typical-only SRAM models and are estimates.

The statement of work's figure of about 50,000 placed cells was an
estimate. At `TAPE_LANES` 12, its lowest legal value, the function
synthesizes to 61,711 cells, so the planned size is corrected to the
synthesized function plus repair, tree and hold cells, about 66,000 placed
standard cells (specification, section 6.5; `runs/sizing.rst`). Release
1.4 places 67,484, 2.2% over it, so the `cells` row is no longer listed.

The records are `runs/release.rst`, `runs/signoff.rst`, `runs/clock_tree.rst`,
`runs/scan.rst`, `runs/eco.rst`, `runs/drc.rst`, `runs/power_grid.rst`,
`runs/rc_fit.rst`, `runs/hold.rst`, `runs/sizing.rst`, `runs/views.rst`,
`runs/bench.rst`, `runs/spares.rst`, `runs/runs.rst` (the run table) and
`runs/checks.rst`.

What is closed:
- the specification, interface, review table and integration notes
  (`doc/`), with the changed clocking plan of release 1.4 (specification,
  section 8.1) and the four faults that its review reported
  (`doc/design_review.rst`, section 3);
- the three reset mends of the APB side (commit 53856c5), each tested by
  a run of the locked bench that fails with its mend reverted alone, and
  the stream-port side by `make check-stream-reset` (in CI), which fails
  on the old port reset; the document changes of the same work;
- the stage-end WNS figures under the sign-off mode's constraints
  (`flow/scripts/signoff_wns.tcl`), with `bad-wns-flow-mode` failing on a
  figure of the old kind;
- the RTL of every unit, frozen and changed twice since, once with a form
  proven equivalent and once by the reset mends; the reference model and
  the self-checking bench (both locked), whose sixteen runs pass on the
  RTL of `main`, with mutants (29 of 30; the survivor
  proven unobservable by `make check-mutant-equiv`), coverage (lines and
  branches 100%) and the planted throughput fault passing;
- the sign-off of the routed block of `pass13`: SIGNOFF PASS in `--record` and `--release` (lock passed): setup and hold in both modes at every corner, clocks (clock pin slew, port register skew), electrical (slew and capacitance), gate-level simulation, equivalence and RTL comparison, structure, crossings, placement, macros, grid, routing, corners, parasitics, power, IR drop, DRC in its draw, LVS (traced, the kit has no deck), SDC, constraints, exceptions, record and the lock;
- DRC on the release block: 0 router violations, and no judged marker in the sign-off draw or in 34 further seeds;
- the routed ECO in `make signoff`, which completed on `pass13` with clean
  routing after 1 attempt;
- sixteen scan chains holding every scan flop, flushed by the project's
  scan shift simulation of the final netlist of `pass13` (`make check-scan`);
- the four-state reset simulation, the SLVT share and the WNS correlation
  on `pass13` (`make check-own`);
- the hand-off views of the release block: `make views`, 14 of 14 checks in `make check-views`, and `make check-views-bad` with every case failing as expected (`runs/views.rst`, section 10);
- the technology set-up, checked to run without design input
  (`make check-tech`, in CI);
- CI (`make ci`), passed on a clean clone of commit 0075aac (20.3 min),
  the first with the stream reset check, of commit cdd086a (22.1 min),
  the ECO of `eco-p14`, and of commit 4320475 (22.2 min), the ECO without
  pin swaps; the commits after 4320475 change records, documents, the
  pending list and one comment in the ECO script only; before them on
  a clean clone of commit 491d0b7 (12.7 min),
  the flow of release 1.5's next trial with the spare clusters in its
  placement, and of commit 69ed071 (14.8 min); for release 1.4 on the
  release commit ff6e494 (12.8 min, beside run `pass13`) and commit
  5879c42 (16.5 min), and before them on clean clones of commits 53fbeb7,
  e4a7975, dffbd25 (release 1.3), a66ce74 and 568fc28; the commit after
  491d0b7 changes records only.

- for release 1.5, on trial `s2`: the spare-cell plan (specification,
  section 12.5, reviewed twice, `doc/design_review.rst`, section 4), its
  59 clusters of 1,251 cells placed and fixed before global placement and
  measured by `make check-spares` (1.83% of the placed cells, every site
  within 22.50 um of a cluster, 14 checks, and 15 planted cases in
  `make check-spares-bad`), the sign-off command's checks passing with no
  entry for the spares, the worst TT clock pin at 51.0 ps after the gate
  copies were kept clear of the macros (`runs/clock_tree.rst`, section
  15), and the routed ECO with every changed net routed by the router;
- the metal-only ECO stage (`flow/scripts/eco_metal.tcl`), rehearsed on a
  copy of `s2`'s routed block with two spare inverters driving the far
  loads of one net: `frozen` (base layers, pins, outline), `equiv` and
  `routing` of the sign-off command passed, routing clean after 1 attempt
  (`runs/eco.rst`, section 22); the router also moved 15 nets outside the
  patch, the `clk` and `pclk` trunks among them, each within 0.7 um of its
  length, and their timing was not judged; `make eco-metal-bad` stops on
  both bad patches;

What is open, with the cause found for each:
- the capacitance correlation (47.0%), limited by the spread of the
  per-micron capacitance of single nets (`runs/rc_fit.rst`), listed;
- DRC outside the drawn windows: the 37 draws on the release block
  covered 306 of the 357 windows, all clean; 51 were never drawn, 29 of
  them over or beside the input buffer macros, and time ran out before
  they were (`checks/drc_windows.py`; `runs/drc.rst`, section 16);
- the sign-off command's `mutants` check failed once in CI with "Text
  file busy" while starting a script it writes itself, and passed on the
  next run of the same commit (`runs/ci.rst`);
- the two comparisons with release 1.3 above (setup at TT and FF, the
  worst clock pin at TT against the 55 ps goal);
- the release commit's pending list did not name `record`, so the sign-off
  run inside `make signoff` ended SIGNOFF FAIL on that check alone;
- release 1.4's routed ECO judged changed nets on placement estimates
  30 to 40% over the extraction on short nets, and gave 115 of its 514
  changed nets no route of the router's own. Both causes are traced
  (`runs/eco.rst`, section 20) and fixed in the flow on `main`; on trial
  `s2` every changed net had the router's guides and the ECO's view of
  hold lay 0.7 ps over sign-off (section 21);
- the routed ECO's branches for a pin without access (`DRT-1231`) and for
  a cell that must move both worked on a planted copy of the release 1.3
  block, clean after 4 attempts, but moving a cell did not cure a stop
  caused by a wire end on the pin's own net, and only the first reported
  pin is handled per attempt (`runs/eco.rst`, section 18);
- the layout of `main` is not signed off (above): setup at func SS
  -15.7 ps on `m_axis_tready` paths (`eco-p14b`), three open nets left by
  the routed ECO for a cause not found, the WNS correlation over its limit
  on the ECO's result, and `record`; `signoff/pending` names each failing
  item;
- `eco-p14` and `eco-p14b` are not runs of `make signoff`: their stages
  up to routing come from `pass14` (commit 53856c5) and their ECOs from
  commits cdd086a and 4320475, whose flow before the ECO is the same; no
  end-to-end run of either was made;
- the macro clock lead, the clock tables, the cell and power groups, the
  DRC seeds beyond the sign-off draw and the hand-off views were not run
  on `pass14` or `eco-p14`;
- `eco/validator_repeater.patch` applies only to trial `s2`'s block
  (above).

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
