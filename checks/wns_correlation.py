#!/usr/bin/env python3
# ------------------------------------------------------------------
# wns_correlation.py  Post-CTS and global-route WNS against sign-off
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import os
import re

from check_common import MET, UNMET, CannotRun, cannot_run, finish, need_file, stamped

KEY = "wns_correlation"
SCRIPT = "wns_correlation.py"
LIMIT_PS = 25.0
MODE = "func"
SLOW_CORNER_NAMES = ("ss", "wc", "slow")

parser = argparse.ArgumentParser()
parser.add_argument("--cts-log", required=True)
parser.add_argument("--grt-log", required=True)
parser.add_argument("--signoff-report", required=True)
parser.add_argument("--final-db")
parser.add_argument("--record", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()


# ------------------------------------------------------------------
# Flow logs
# ------------------------------------------------------------------

# The stages print, at their end and under the sign-off mode's constraints
# (flow/scripts/signoff_wns.tcl), for example:
#   [INFO FLW-0965] post-CTS setup WNS in mode func -3.2 ps
# A line without "in mode func" was timed under the flow's constraints and
# is not read. A log that holds the stage twice keeps the last, which made
# the database.
def flow_slack_ps(path, message_id, text):
    need_file(path, "flow log")
    pattern = re.compile(r"^\[INFO FLW-0*" + str(message_id) + r"\]\s+" + re.escape(text)
                         + r"\s+(\S+)\s+ps\s*$")
    values = []
    with open(path, errors="replace") as log:
        for line in log:
            if f"FLW-{message_id:04d}" not in line:
                continue
            match = pattern.match(line.strip())
            if match is None:
                raise CannotRun(f"unparsed line in {path}: {line.strip()}")
            try:
                values.append(float(match.group(1)))
            except ValueError:
                raise CannotRun(f"no number in {path}: {line.strip()}")
    if not values:
        raise CannotRun(f"{path} has no FLW-{message_id:04d} line ({text})")
    if not math.isfinite(values[-1]) or abs(values[-1]) > 1e6:
        raise CannotRun(f"{path}: {text} is {values[-1]}, so no path was timed")
    return values[-1], len(values)


# ------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_slack_ps():
    need_file(args.signoff_report, "sign-off report")
    try:
        with open(args.signoff_report) as report_file:
            report = json.load(report_file)
    except ValueError as error:
        raise CannotRun(f"{args.signoff_report} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CannotRun(f"{args.signoff_report} has no figures section")

    # Corner names follow the kit's Liberty files, so the slow one is found by name
    corners = {}
    for name, value in figures.items():
        match = re.fullmatch(f"setup_slack_{MODE}_(.+)_ns", name)
        if match:
            corners[match.group(1)] = value
    slow = [corner for corner in corners if corner.lower().startswith(SLOW_CORNER_NAMES)]
    if len(slow) != 1:
        raise CannotRun(f"{args.signoff_report} has {len(slow)} slow-corner setup slack figures of mode "
                        f"{MODE} (corners {', '.join(sorted(corners)) or 'none'}), so timing did not run")
    corner = slow[0]
    slack_ns = corners[corner]
    if not isinstance(slack_ns, (int, float)) or not math.isfinite(slack_ns):
        raise CannotRun(f"setup_slack_{MODE}_{corner}_ns in {args.signoff_report} is {slack_ns}")

    # The comparison holds only for the layout that sign-off timed
    if args.final_db:
        need_file(args.final_db, "final database")
        inputs = report.get("inputs", {})
        hashes = [value for key, value in inputs.items() if key.endswith(os.path.basename(args.final_db))]
        if not hashes:
            raise CannotRun(f"{args.signoff_report} lists no {os.path.basename(args.final_db)} among its inputs")
        if sha256(args.final_db) not in hashes:
            raise CannotRun(f"{args.signoff_report} timed another {os.path.basename(args.final_db)} "
                            f"than {args.final_db}")
    return 1000.0 * slack_ns, corner


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

try:
    signoff_ps, corner = signoff_slack_ps()
    cts_ps, cts_count = flow_slack_ps(args.cts_log, 965, f"post-CTS setup WNS in mode {MODE}")
    cts_hold_ps, _ = flow_slack_ps(args.cts_log, 966, f"post-CTS hold WNS in mode {MODE}")
    grt_ps, grt_count = flow_slack_ps(args.grt_log, 980, f"global-route setup WNS in mode {MODE}")
    grt_hold_ps, _ = flow_slack_ps(args.grt_log, 981, f"global-route hold WNS in mode {MODE}")
except CannotRun as error:
    cannot_run(KEY, SCRIPT, str(error), args.record, args.pending)

cts_gap = cts_ps - signoff_ps
grt_gap = grt_ps - signoff_ps
lines = [
    f"post-CTS setup WNS {cts_ps:+.1f} ps, {cts_gap:+.1f} ps from sign-off (limit {LIMIT_PS:.0f} ps)",
    f"global-route setup WNS {grt_ps:+.1f} ps, {grt_gap:+.1f} ps from sign-off (limit {LIMIT_PS:.0f} ps)",
    f"sign-off setup WNS {signoff_ps:+.1f} ps, mode {MODE}, corner {corner}",
    f"hold WNS for the record: post-CTS {cts_hold_ps:+.1f} ps, global route {grt_hold_ps:+.1f} ps",
    f"input: {stamped(args.cts_log)}, {stamped(args.grt_log)}, {stamped(args.signoff_report)}",
]
if args.final_db:
    lines.append(f"sign-off report matches {stamped(args.final_db)}")
if cts_count > 1 or grt_count > 1:
    lines.append(f"note: the logs hold {cts_count} and {grt_count} runs of the stage, the last is used")
reason = (f"post-CTS WNS {cts_gap:+.1f} ps and global-route WNS {grt_gap:+.1f} ps from sign-off "
          f"{signoff_ps:+.1f} ps, limit {LIMIT_PS:.0f} ps ({stamped(os.path.basename(args.signoff_report), args.signoff_report)})")
verdict = MET if abs(cts_gap) <= LIMIT_PS and abs(grt_gap) <= LIMIT_PS else UNMET
finish(KEY, SCRIPT, verdict, lines, args.record, args.pending, reason)
