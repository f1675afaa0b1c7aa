#!/usr/bin/env python3
# ------------------------------------------------------------------
# figures.py  Utilization and clock figures of the routed block
# ------------------------------------------------------------------

import argparse
import os

from check_common import MET, CannotRun, cannot_run, finish, need_file, run_tool, stamped

KEY = "figures"
SCRIPT = "figures.py"
CLOCKS = ["clk", "pclk"]
REQUIRED = (["core_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2", "utilization_pct"]
            + [f"{clock}_{name}" for clock in CLOCKS
               for name in ("registers", "tree_cells", "latency_min_ps", "latency_mean_ps",
                            "latency_max_ps", "skew_ps", "macros", "setup_skew_ps", "hold_skew_ps")])

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef")
parser.add_argument("--layer-rc")
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "figures.tcl")


def measure():
    need_file(args.odb, "routed database")
    need_file(args.sdc, "constraints")
    # Without a SPEF the wires are estimated from the placement
    if args.spef:
        need_file(args.spef, "parasitics")
    elif args.layer_rc:
        need_file(args.layer_rc, "layer RC file")
    else:
        raise CannotRun("neither a SPEF nor a layer RC file given")
    env = dict(os.environ, JSI_CHECK_INPUT=os.path.abspath(args.odb), JSI_CHECK_SDC=os.path.abspath(args.sdc),
               JSI_CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "",
               JSI_CHECK_LAYER_RC=os.path.abspath(args.layer_rc) if args.layer_rc else "")
    output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                      os.path.join(args.work, "figures.log"), args.timeout, env=env)
    figures = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["FIGURE"]:
            try:
                figures[fields[1]] = float(fields[2])
            except (IndexError, ValueError):
                raise CannotRun(f"unparsed line: {line}")
        elif fields == ["DONE"]:
            done = True
    missing = [name for name in REQUIRED if name not in figures]
    if not done or missing:
        raise CannotRun(f"the OpenROAD script stopped early, missing {', '.join(missing) or 'DONE'}")
    for clock in CLOCKS:
        if figures[f"{clock}_tree_cells"] == 0 or figures[f"{clock}_latency_max_ps"] <= 0.0:
            raise CannotRun(f"{args.odb} has no clock tree on {clock}")
    return figures


try:
    figures = measure()
except CannotRun as error:
    cannot_run(KEY, SCRIPT, str(error), args.record, "none")

lines = [
    f"utilization {figures['utilization_pct']:.1f}% of the {figures['core_um2']:.0f} um2 core "
    f"(cells {figures['cell_area_um2']:.0f}, taps {figures['tap_area_um2']:.0f}, "
    f"macros {figures['macro_area_um2']:.0f} um2; fill and decap left out)",
]
for clock in CLOCKS:
    lines.append(f"{clock}: insertion delay {figures[f'{clock}_latency_min_ps']:.1f} to "
                 f"{figures[f'{clock}_latency_max_ps']:.1f} ps (mean {figures[f'{clock}_latency_mean_ps']:.1f}), "
                 f"skew {figures[f'{clock}_skew_ps']:.1f} ps over {figures[f'{clock}_registers']:.0f} registers, "
                 f"{figures[f'{clock}_tree_cells']:.0f} tree buffers and inverters")
    if figures[f"{clock}_macros"]:
        lines.append(f"{clock}: {figures[f'{clock}_macros']:.0f} macro clock pins at "
                     f"{figures[f'{clock}_macro_latency_min_ps']:.1f} to "
                     f"{figures[f'{clock}_macro_latency_max_ps']:.1f} ps")
    lines.append(f"{clock}: skew on timed paths (report_clock_skew) setup "
                 f"{figures[f'{clock}_setup_skew_ps']:.1f} ps, hold {figures[f'{clock}_hold_skew_ps']:.1f} ps")
lines.append("slow corner (SS Liberty), propagated clocks, func constraints, no limit")
parasitics = stamped(args.spef) if args.spef else f"wires estimated from the placement with {args.layer_rc}"
lines.append(f"input: {stamped(args.odb)}, {parasitics}, {args.sdc}")
finish(KEY, SCRIPT, MET, lines, args.record, "none", None)
