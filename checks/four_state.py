#!/usr/bin/env python3
# ------------------------------------------------------------------
# four_state.py  Icarus reset simulation of the block netlists
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import time

from check_common import (MET, UNMET, CannotRun, cannot_run, finish,
                          need_file, need_tool, run_tool, stamped)

KEY = "four_state"
SCRIPT = "four_state.py"
CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                   "pready", "pslverr", "irq"]

# {"a":[1,2]} gives one beat of six entries, the first one "{" at offset 0
TAPE_KEEP = "0000000000ffffff"
TAPE_LANE0 = "0000007b"
ID_VALUE = "4a534901"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--final-netlist")
parser.add_argument("--cell-models", required=True)
parser.add_argument("--macro-models", nargs="+", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--unreset")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

CELL_LINE = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)(\s+)")


# ------------------------------------------------------------------
# Netlist copy for the kit models
# ------------------------------------------------------------------

# The kit ships Verilog models of its RVT cells only. The L and SL cells
# have the same functions, so the copy names every cell by its RVT model.
def netlist_copy(source, target, unreset):
    with open(source) as netlist:
        lines = netlist.read().splitlines()
    cells = set()
    for index, line in enumerate(lines):
        match = CELL_LINE.match(line)
        if match:
            cells.add(match.group(2) + "_ASAP7_75t_R")
            lines[index] = (match.group(1) + match.group(2) + "_ASAP7_75t_R"
                            + match.group(4) + line[match.end():])
    if not cells:
        raise CannotRun(f"no ASAP7 cell found in {source}")
    if unreset:
        lines = without_reset(lines, unreset)
    with open(target, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    return cells


# The bad input: the D pin of one flop is joined to its own QN, so the
# flop keeps the X it starts with, as a flop whose reset was lost would.
def without_reset(lines, register):
    name = re.compile(r"^\s*(S?DFF\w*|SDFH\w*)\s+\\?" + re.escape(register) + r"(\$\S*)?\s")
    starts = [index for index, line in enumerate(lines) if name.match(line)]
    if len(starts) != 1:
        raise CannotRun(f"{len(starts)} flops of register {register} in the netlist, expected 1")
    start = starts[0]
    end = start
    while ");" not in lines[end]:
        end += 1
    statement = "\n".join(lines[start:end + 1])
    output = re.search(r"\.QN\(([^)]+)\)", statement)
    if output is None or not re.search(r"\.D\([^)]+\)", statement):
        raise CannotRun(f"flop of {register} has no D or QN pin")
    statement = re.sub(r"\.D\([^)]+\)", f".D({output.group(1)})", statement)
    print(f"{KEY}: bad input, {lines[start].split()[1]} has D joined to its QN")
    return lines[:start] + statement.split("\n") + lines[end + 1:]


def model_names(files):
    names = set()
    for path in files:
        with open(path, errors="replace") as model:
            names.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", model.read(), re.M))
    return names


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def simulate(label, netlist, unreset):
    need_file(netlist, "netlist")
    cell_models = sorted(glob.glob(os.path.join(args.cell_models, "asap7sc7p5t_*_RVT_*.v")))
    if not cell_models:
        raise CannotRun(f"no RVT cell models under {args.cell_models}")

    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "netlist_rvt.v")
    cells = netlist_copy(netlist, copy, unreset)
    missing = sorted(cells - model_names(cell_models))
    if missing:
        raise CannotRun(f"no model for {len(missing)} cells: {' '.join(missing[:5])}")

    image = os.path.join(work, "four_state.vvp")
    run_tool(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image, args.bench, copy]
             + cell_models + args.macro_models,
             os.path.join(work, "iverilog.log"), args.timeout)
    started = time.monotonic()
    output = run_tool(["vvp", "-n", image], os.path.join(work, "vvp.log"), args.timeout)
    return output, time.monotonic() - started


def parse(output):
    unknown = {}
    summary = {}
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("OUTPUT", "SAMPLES", "READY", "TAPE", "APB"):
            continue
        if fields[0] == "OUTPUT" and len(fields) == 3 and fields[2].isdigit():
            unknown[fields[1]] = int(fields[2])
        elif fields[0] == "SAMPLES" and len(fields) == 2 and fields[1].isdigit():
            summary["samples"] = int(fields[1])
        elif fields[0] == "READY" and len(fields) == 2:
            summary["ready"] = fields[1]
        elif fields[0] == "TAPE" and len(fields) == 5 and fields[1].isdigit():
            summary["tape"] = (int(fields[1]), fields[2], fields[3].lower(), fields[4].lower())
        elif fields[0] == "APB" and len(fields) == 3:
            summary["apb"] = (fields[1], fields[2].lower())
        else:
            raise CannotRun(f"unparsed testbench line: {line}")
    lost = [name for name in CONTROL_OUTPUTS if name not in unknown]
    if lost or len(summary) != 4:
        raise CannotRun("testbench summary incomplete, so the simulation ended early")
    if summary["samples"] == 0:
        raise CannotRun("no sample was taken")
    return unknown, summary


# A netlist that stays in reset or never answers would show no X at
# all, so the traffic must also have given the expected results.
def judge(label, unknown, summary):
    failing = [name for name in CONTROL_OUTPUTS if unknown[name]]
    problems = []
    if failing:
        problems.append("unknown: " + ", ".join(f"{name} ({unknown[name]} samples)" for name in failing))
    if summary["ready"] != "1":
        problems.append(f"s_axis_tready is {summary['ready']} at the end")
    beats, done, keep, lane0 = summary["tape"]
    if done != "1" or beats != 1 or keep != TAPE_KEEP or lane0 != TAPE_LANE0:
        problems.append(f"tape of the test document wrong ({beats} beats, last {done}, "
                        f"keep {keep}, lane 0 {lane0})")
    apb_done, apb_data = summary["apb"]
    if apb_done != "1" or apb_data != ID_VALUE:
        problems.append(f"ID read gave {apb_data} (done {apb_done})")
    figure = (f"{label}: {len(failing)} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset "
              f"in {summary['samples']} samples")
    return figure, problems


# ------------------------------------------------------------------
# Both netlists
# ------------------------------------------------------------------

try:
    need_tool("iverilog")
    need_tool("vvp")
    need_file(args.bench, "testbench")
    for path in args.macro_models:
        need_file(path, "macro model")
except CannotRun as error:
    cannot_run(KEY, SCRIPT, str(error), args.record, args.pending)

netlists = [("synthesized", args.netlist)]
if args.final_netlist:
    netlists.append(("final", args.final_netlist))

lines = []
failures = []
passes = []
not_run = []
for label, netlist in netlists:
    try:
        output, seconds = simulate(label, netlist, args.unreset)
        figure, problems = judge(label, *parse(output))
    except CannotRun as error:
        not_run.append(f"{label} netlist not simulated: {error}")
        continue
    lines.append(figure)
    lines.append(f"{label}: input {stamped(netlist)}, kit RVT models, Icarus, {seconds:.0f} s")
    for problem in problems:
        lines.append(f"{label}: FAIL {problem}")
    run = f"{label} netlist {stamped(os.path.basename(netlist), netlist)}"
    if problems:
        failures.append(f"{run}: {'; '.join(problems)}")
    else:
        passes.append(f"{run}: no control output unknown")

if failures:
    reason = "; ".join(failures + not_run)
    finish(KEY, SCRIPT, UNMET, lines + [f"not run: {item}" for item in not_run],
           args.record, args.pending, reason)
if not_run:
    cannot_run(KEY, SCRIPT, "; ".join(not_run), args.record, args.pending, lines,
               "; ".join(passes + not_run))
finish(KEY, SCRIPT, MET, lines, args.record, args.pending, None)
