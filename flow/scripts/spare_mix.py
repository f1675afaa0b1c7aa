#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_mix.py  Cell kinds of the control logic, for the spares
# ------------------------------------------------------------------
#
# Usage: spare_mix.py NETLIST [REGEX]
#
# Counts the combinational cells in the fan-in cones of the control
# registers of a synthesized netlist, by kind (master without its
# threshold flavour), stopping at registers, clock gates and ports.
# Generates the control-logic table of the specification, section 12.5.

import collections
import re
import sys

CONTROL = (r"^\\u_(registers|status)\."
           r"|^\\u_tape_output\.(m_axis_tvalid|m_axis_tlast|keep)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

if len(sys.argv) not in (2, 3):
    sys.exit("usage: spare_mix.py NETLIST [REGEX]")
pattern = re.compile(sys.argv[2] if len(sys.argv) == 3 else CONTROL)

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"spare_mix: {error}")

instance = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)

cells = {}
driver = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = {p: n.strip() for p, n in pin.findall(body)}
    cells[name] = (master, pins)
    for p, n in pins.items():
        if p in OUTPUTS:
            driver[n] = name
if not cells:
    sys.exit(f"spare_mix: no cell instance read from {sys.argv[1]}")

registers = [n for n, (m, p) in cells.items() if m.startswith("DFF") and pattern.search(n)]
if not registers:
    sys.exit("spare_mix: no register matches the control pattern")

seen = set()
kinds = collections.Counter()
stack = [cells[r][1].get("D") for r in registers]
while stack:
    net = stack.pop()
    name = driver.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    master, pins = cells[name]
    if master.startswith(("DFF", "SDF", "ICG")):
        continue
    kinds[re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)] += 1
    stack.extend(n for p, n in pins.items() if p not in OUTPUTS)

total = sum(kinds.values())
if total == 0:
    sys.exit("spare_mix: the control cones hold no combinational cell")

print(f"netlist {sys.argv[1]}: {len(cells)} cells, {len(registers)} control registers, "
      f"{total} cells in their cones")
running = 0.0
for kind, count in kinds.most_common():
    share = 100.0 * count / total
    running += share
    print(f"{kind:12s} {count:6d} {share:5.1f}% {running:6.1f}%")
