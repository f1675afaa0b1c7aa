#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_needed.py  Whether the routed ECO runs on a routed block
# ------------------------------------------------------------------
#
# Usage: eco_needed.py REPORT
#
# REPORT is the report.json of the sign-off run that extracts the routed
# block for the ECO (make eco-parasitics: the checks parasitics and
# slack). The ECO repairs on that extraction, but it judges the nets that
# it changes on placement estimates, and on a block that already met
# timing it can lose more than it gains: on pass15, routed at setup func SS
# +3.6 ps and hold FF +0.3 ps, the ECO added 110 cells for hold, read
# +10.3 ps in its own view and ended at -8.4 ps on 3 endpoints at sign-off
# (runs/release.rst, section 10). So the ECO runs only on a block whose
# slack check did not pass.
#
# Exit 0: slack did not pass, run the ECO. Exit 1: slack passed, no ECO.
# Exit 2: the report cannot serve (missing, unparsed, the parasitics check
# not passed, or no slack check in it).

import json
import sys


def main():
    if len(sys.argv) != 2:
        print("eco_needed: usage: eco_needed.py REPORT", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco_needed: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 2
    checks = report.get("checks")
    if not isinstance(checks, dict):
        print("eco_needed: the report has no checks", file=sys.stderr)
        return 2
    parasitics = checks.get("parasitics", {}).get("status")
    if parasitics != "pass":
        print(f"eco_needed: the parasitics check reads '{parasitics}', not pass: no extraction to repair on",
              file=sys.stderr)
        return 2
    slack = checks.get("slack", {}).get("status")
    if slack is None:
        print("eco_needed: the report has no slack check", file=sys.stderr)
        return 2
    setup = report.get("figures", {}).get("setup_slack_ns")
    hold = report.get("figures", {}).get("hold_slack_ns")
    figures = f"setup {setup} ns, hold {hold} ns"
    if slack == "pass":
        print(f"eco_needed: the routed block passes slack ({figures}): no ECO")
        return 1
    print(f"eco_needed: the routed block's slack check reads '{slack}' ({figures}): ECO")
    return 0


if __name__ == "__main__":
    sys.exit(main())
