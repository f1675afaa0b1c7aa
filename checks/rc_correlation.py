#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_correlation.py  Global-route capacitance against OpenRCX
# ------------------------------------------------------------------

import argparse
import os
import statistics

from check_common import MET, UNMET, CannotRun, cannot_run, finish, need_file, run_tool, stamped

KEY = "rc_correlation"
SCRIPT = "rc_correlation.py"
MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
SHARE_LIMIT_PCT = 95.0
WORST_SHOWN = 5

parser = argparse.ArgumentParser()
parser.add_argument("--global-db", required=True)
parser.add_argument("--routed-db", required=True)
parser.add_argument("--layer-rc", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "net_caps.tcl")


def net_caps(mode, design):
    work = os.path.join(args.work, mode)
    os.makedirs(work, exist_ok=True)
    table_path = os.path.join(work, f"{mode}_caps.txt")
    if os.path.exists(table_path):
        os.remove(table_path)
    env = dict(os.environ, JSI_CHECK_INPUT=os.path.abspath(design), JSI_CHECK_WORK=os.path.abspath(work),
               JSI_CHECK_MODE=mode, JSI_CHECK_LAYER_RC=os.path.abspath(args.layer_rc),
               JSI_CHECK_RULES=os.path.abspath(args.rules))
    output = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                      os.path.join(work, "net_caps.log"), args.timeout, env=env)
    expected = [line.split()[1] for line in output.splitlines() if line.startswith("NETS ")]
    nets = {}
    with open(need_file(table_path, "capacitance table")) as table:
        for line in table:
            fields = line.rsplit(None, 3)
            try:
                nets[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
            except (IndexError, ValueError):
                raise CannotRun(f"unparsed line in {table_path}: {line.strip()}")
    if expected != [str(len(nets))] or not nets:
        raise CannotRun(f"{mode} capacitance table is incomplete")
    return nets


def measure():
    need_file(args.global_db, "global-route database")
    need_file(args.routed_db, "routed database")
    need_file(args.layer_rc, "layer RC file")
    need_file(args.rules, "extraction rules")
    estimated = net_caps("global", args.global_db)
    extracted = net_caps("extracted", args.routed_db)

    compared = []
    unmatched = []
    for name, (kind, extracted_ff, length_um) in extracted.items():
        if length_um <= MIN_LENGTH_UM:
            continue
        if name not in estimated:
            unmatched.append(name)
            continue
        if extracted_ff <= 0.0:
            raise CannotRun(f"net {name} is {length_um:.1f} um long with no extracted capacitance")
        estimated_ff = estimated[name][1]
        compared.append((estimated_ff / extracted_ff, name, kind, length_um, estimated_ff, extracted_ff))
    if not compared:
        raise CannotRun(f"no net longer than {MIN_LENGTH_UM:.0f} um found in both databases")
    return compared, unmatched


try:
    compared, unmatched = measure()
except CannotRun as error:
    cannot_run(KEY, SCRIPT, str(error), args.record, args.pending)

# ------------------------------------------------------------------
# Share within tolerance
# ------------------------------------------------------------------

# A long net that has no estimate counts as outside the tolerance
within = [entry for entry in compared if abs(entry[0] - 1.0) <= TOLERANCE]
share_pct = 100.0 * len(within) / (len(compared) + len(unmatched))
ratios = [entry[0] for entry in compared]
clock_nets = sum(1 for entry in compared if entry[2] == "CLOCK")
low = sum(1 for ratio in ratios if ratio < 1.0 - TOLERANCE)
high = sum(1 for ratio in ratios if ratio > 1.0 + TOLERANCE)
worst = sorted(compared, key=lambda entry: abs(entry[0] - 1.0), reverse=True)[:WORST_SHOWN]

lines = [
    f"{share_pct:.1f}% of {len(compared) + len(unmatched)} nets over {MIN_LENGTH_UM:.0f} um routed are within "
    f"{TOLERANCE * 100:.0f}% of OpenRCX (limit {SHARE_LIMIT_PCT:.0f}%)",
    f"estimate over extraction: median {statistics.median(ratios):.3f}, "
    f"{low} nets below {1.0 - TOLERANCE:.2f}, {high} nets above {1.0 + TOLERANCE:.2f}",
    f"{clock_nets} clock nets among them, {len(unmatched)} without an estimate (counted as outside)",
    f"global: {stamped(args.global_db)} with {stamped(args.layer_rc)}",
    f"extracted: {stamped(args.routed_db)} with {args.rules}",
]
for ratio, name, kind, length_um, estimated_ff, extracted_ff in worst:
    lines.append(f"worst: {name} ({kind}) {length_um:.1f} um, {estimated_ff:.3f} fF estimated, "
                 f"{extracted_ff:.3f} fF extracted, ratio {ratio:.3f}")
reason = (f"{share_pct:.1f}% of nets over {MIN_LENGTH_UM:.0f} um within {TOLERANCE * 100:.0f}%, "
          f"median ratio {statistics.median(ratios):.3f}, limit {SHARE_LIMIT_PCT:.0f}% "
          f"({stamped(os.path.basename(args.global_db), args.global_db)} against "
          f"{stamped(os.path.basename(args.routed_db), args.routed_db)})")
verdict = MET if share_pct >= SHARE_LIMIT_PCT else UNMET
finish(KEY, SCRIPT, verdict, lines, args.record, args.pending, reason)
