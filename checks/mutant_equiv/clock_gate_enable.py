#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_gate_enable.py  Gated-clock flops to enable flops
# ------------------------------------------------------------------

import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
module = design["modules"]["jsi"]
cells = module["cells"]

clock_bit = module["ports"]["clk"]["bits"][0]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

# The ICG passes the clock edge while enable or test_enable was high in the
# low phase before it. Every enable here comes from a clk flop or a port, so
# the flop is modelled as loading on clk when (enable | test_enable).
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != "jsi_clock_gate":
        continue
    connections = cell["connections"]
    if connections["clk"] != [clock_bit]:
        sys.exit(f"{name}: gate not on clk")
    enable_bit = next_bit
    next_bit += 1
    cells[name + ".formal_or"] = {
        "hide_name": 0,
        "type": "$or",
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": connections["enable"], "B": connections["test_enable"], "Y": [enable_bit]},
    }
    module["netnames"][name + ".formal_enable"] = {"hide_name": 0, "bits": [enable_bit], "attributes": {}}
    gates[connections["gated_clk"][0]] = (name, enable_bit)
    del cells[name]

# Flops on a gated clock
moved = {name: 0 for name, _ in gates.values()}
for name, cell in cells.items():
    if cell["type"] in ("$adff", "$sdff", "$dffe", "$sdffe", "$dlatch", "$aldff", "$dffsr"):
        sys.exit(f"{name}: unexpected {cell['type']}")
    if cell["type"] != "$dff":
        continue
    clock = cell["connections"]["CLK"][0]
    if clock == clock_bit:
        continue
    if clock not in gates:
        sys.exit(f"{name}: flop on an unknown clock")
    gate, enable_bit = gates[clock]
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["EN"] = [enable_bit]
    cell["connections"]["CLK"] = [clock_bit]
    moved[gate] += 1

# No gated clock may reach anything but a flop clock pin
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
            sys.exit(f"{name}.{port}: gated clock used as data")
for gate, count in sorted(moved.items()):
    if count == 0:
        sys.exit(f"{gate}: no flop found")
    print(f"{gate}: {count} flops")

json.dump(design, open(target, "w"))
