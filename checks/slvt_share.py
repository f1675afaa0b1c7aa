#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py  SLVT share of the standard cells
# ------------------------------------------------------------------

import argparse
import os

from check_common import MET, UNMET, CannotRun, cannot_run, finish, need_file, run_tool, stamped

KEY = "slvt_share"
SCRIPT = "slvt_share.py"
LIMIT_PCT = 35.0
FLAVOURS = ["R", "L", "SL", "OTHER"]

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slvt_share.tcl")


def measure():
    need_file(args.input, "layout")
    if os.path.splitext(args.input)[1] not in (".odb", ".v"):
        raise CannotRun(f"{args.input} is neither a database (.odb) nor a netlist (.v)")
    env = dict(os.environ, JSI_CHECK_INPUT=os.path.abspath(args.input))
    output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                      os.path.join(args.work, "slvt_share.log"), args.timeout, env=env)
    counts = {}
    areas = {}
    skipped = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["FLAVOUR"]:
            if len(fields) != 4:
                raise CannotRun(f"unparsed line: {line}")
            counts[fields[1]] = int(fields[2])
            areas[fields[1]] = float(fields[3])
        elif fields[:1] == ["SKIPPED"]:
            if len(fields) != 3 or not fields[2].isdigit():
                raise CannotRun(f"unparsed line: {line}")
            skipped[fields[1]] = int(fields[2])
        elif fields[:1] == ["DONE"]:
            done = True
    if not done or sorted(counts) != sorted(FLAVOURS):
        raise CannotRun("the OpenROAD script stopped before its summary")
    if sum(counts.values()) == 0:
        raise CannotRun(f"no standard cell in {args.input}")
    return counts, areas, skipped


try:
    counts, areas, skipped = measure()
except CannotRun as error:
    cannot_run(KEY, SCRIPT, str(error), args.record, args.pending)

total_count = sum(counts.values())
total_area = sum(areas.values())
count_pct = 100.0 * counts["SL"] / total_count
area_pct = 100.0 * areas["SL"] / total_area
figure = (f"{count_pct:.1f}% of standard cells are SLVT ({counts['SL']} of {total_count}), "
          f"{area_pct:.1f}% of their area; judged on the count, limit {LIMIT_PCT:.0f}%")
flavours = ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS)
left_out = ", ".join(f"{kind} {count}" for kind, count in sorted(skipped.items())) or "none"
lines = [figure, f"counted by flavour: {flavours}", f"left out by LEF class: {left_out}",
         f"input: {stamped(args.input)}"]
reason = (f"{count_pct:.1f}% SLVT cells in {stamped(os.path.basename(args.input), args.input)}, "
          f"limit {LIMIT_PCT:.0f}%")
verdict = MET if count_pct <= LIMIT_PCT else UNMET
finish(KEY, SCRIPT, verdict, lines, args.record, args.pending, reason)
