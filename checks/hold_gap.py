#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_gap.py  Estimate against sign-off hold slack, by percentile
# ------------------------------------------------------------------

import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"hold_gap: unparsed line {number} in {path}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"hold_gap: unparsed slack on line {number} in {path}")
    if not slacks:
        sys.exit(f"hold_gap: no endpoint in {path}")
    return slacks


if len(sys.argv) != 3:
    sys.exit("usage: hold_gap.py ESTIMATE SIGNOFF")
estimate = read_slacks(sys.argv[1])
signoff = read_slacks(sys.argv[2])

# Endpoints that both list under 40 ps, estimate less sign-off
gaps = sorted(estimate[name] - signoff[name] for name in estimate
              if name in signoff and estimate[name] < 40 and signoff[name] < 40)
if not gaps:
    sys.exit("hold_gap: no endpoint in both files under 40 ps")
count = len(gaps)


def quantile(fraction):
    return gaps[min(count - 1, int(fraction * count))]


print(f"endpoints {count}")
for label, fraction in (("median", 0.5), ("90th", 0.9), ("99th", 0.99), ("99.9th", 0.999)):
    print(f"{label:8s} {quantile(fraction):6.1f} ps")
print(f"{'largest':8s} {gaps[-1]:6.1f} ps")
