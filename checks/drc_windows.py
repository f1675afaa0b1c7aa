# ------------------------------------------------------------------
# drc_windows.py  DRC windows drawn by sign-off runs, and their union
# ------------------------------------------------------------------
# Run as: klayout -b -r checks/drc_windows.py -rd folders=OUT1,OUT2,...

import glob
import json
import math
import os
import re
import sys

import pya

WINDOW_UM = 10.0
SMALL_UM = 1.0
NEAR_SHARE = 0.95
PLURALITY = 2.0
by_plurality = []
MARKER = re.compile(r"^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")
WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def stop(message):
    sys.stderr.write(f"drc_windows: ERROR {message}\n")
    sys.exit(1)


# ------------------------------------------------------------------
# Sign-off output folders
# ------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    with open(path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        stop(f"{path} holds no drc check")
    notes = [WINDOWS_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        stop(f"{path} has no note of the windows drawn")
    drawn, total = int(notes[0].group(1)), int(notes[0].group(2))
    stock = report.get("figures", {}).get("drc_stock_markers")
    if stock is None:
        stop(f"{path} has no figure drc_stock_markers")
    judged = {item["name"][len("rule/"):] for item in drc.get("items", [])
              if item["name"].startswith("rule/") and item["status"] != "pass"}
    layouts = {value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")}
    if len(layouts) != 1:
        stop(f"{path} names {len(layouts)} GDS inputs, not one")
    return {"status": drc["status"], "drawn": drawn, "total": total, "stock": stock,
            "judged": judged, "layout": layouts.pop()}


def read_markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = MARKER.match(line.rstrip("\n"))
            if not match:
                stop(f"{path} line {number} not parsed: {line.rstrip()!r}")
            markers.append((match.group(1), *map(float, match.group(2, 3, 4, 5))))
    return markers


# The window files hold every shape that touches the window and its
# margin, whole, plus the nearest tap cell. The window is the grid square
# that holds most of the small shapes' centres.
def window_of(path, outline, grid):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != outline:
        stop(f"{path} outline {box} differs from the die's")
    columns, rows, width, height = grid
    counts = {}
    centres = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            bounds = shape.dbbox()
            if bounds.width() > SMALL_UM or bounds.height() > SMALL_UM:
                continue
            centre = bounds.center()
            square = (min(int((centre.x - outline[0]) / width), columns - 1),
                      min(int((centre.y - outline[1]) / height), rows - 1))
            counts[square] = counts.get(square, 0) + 1
            centres.append(centre)
    if not centres:
        stop(f"{path} holds no small shapes to place the window by")
    best = max(counts, key=counts.get)
    fitting = []
    for column in range(best[0] - 1, best[0] + 2):
        for row in range(best[1] - 1, best[1] + 2):
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            near = pya.DBox(*square_box((column, row), outline, grid)).enlarged(SMALL_UM, SMALL_UM)
            if sum(1 for centre in centres if near.contains(centre)) >= NEAR_SHARE * len(centres):
                fitting.append((column, row))
    if len(fitting) == 1:
        return fitting[0]
    # Beside the macros, a window file can hold many small shapes of its
    # neighbours (macro pins and their vias), so that no square, or two,
    # hold NEAR_SHARE of them within SMALL_UM. The square that holds at
    # least PLURALITY times as many small-shape centres as any other is then
    # taken (if two fit, it must be one of them), and counted apart.
    ranked = sorted(counts.values(), reverse=True)
    runner_up = ranked[1] if len(ranked) > 1 else 0
    if (len(fitting) == 0 or best in fitting) and counts[best] >= PLURALITY * runner_up:
        by_plurality.append((path, best, counts[best], runner_up, len(centres)))
        return best
    stop(f"{path}: {len(fitting)} grid squares hold {NEAR_SHARE:.0%} of its {len(centres)} small shapes "
         f"within {SMALL_UM:g} um, and the fullest square holds {counts[best]} against {runner_up}, "
         f"under {PLURALITY:g} times, so the window is not known")


def square_box(square, outline, grid):
    column, row = square
    width, height = grid[2], grid[3]
    return (outline[0] + column * width, outline[1] + row * height,
            outline[0] + (column + 1) * width, outline[1] + (row + 1) * height)


# ------------------------------------------------------------------
# Windows of each folder
# ------------------------------------------------------------------

if "folders" not in globals() or not folders.strip():
    stop("no folders given (-rd folders=OUT1,OUT2,...)")
names = [name for name in folders.split(",") if name]

runs = []
outline = None
grid = None
for folder in names:
    if not os.path.isdir(folder):
        stop(f"folder {folder} does not exist")
    report = read_report(folder)
    markers = read_markers(folder)
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(files) != report["drawn"]:
        stop(f"{folder}: {len(files)} window files, the report says {report['drawn']} windows")
    judged = [marker for marker in markers if marker[0] in report["judged"]]
    if len(markers) - len(judged) != report["stock"]:
        stop(f"{folder}: {len(markers) - len(judged)} stock markers in violations.txt, "
             f"the report says {report['stock']}")
    if outline is None:
        first = pya.Layout()
        first.read(files[0])
        box = first.top_cells()[0].dbbox()
        outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        columns = math.ceil((outline[2] - outline[0]) / WINDOW_UM - 1e-9)
        rows = math.ceil((outline[3] - outline[1]) / WINDOW_UM - 1e-9)
        grid = (columns, rows, (outline[2] - outline[0]) / columns, (outline[3] - outline[1]) / rows)
    if columns * rows != report["total"]:
        stop(f"{folder}: the report counts {report['total']} windows, the die gives {columns} x {rows}")
    squares = [window_of(path, outline, grid) for path in sorted(files)]
    if len(set(squares)) != len(squares):
        stop(f"{folder}: two window files fall on one square")
    runs.append({"folder": folder, "report": report, "squares": set(squares), "judged": judged})

layouts = {run["report"]["layout"] for run in runs}
if len(layouts) != 1:
    stop(f"the folders judged {len(layouts)} different GDS files")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

columns, rows, width, height = grid
total = columns * rows
print(f"die       ({outline[0]:.3f}, {outline[1]:.3f}) to ({outline[2]:.3f}, {outline[3]:.3f}) um")
print(f"windows   {columns} x {rows} = {total}, each {width:.3f} x {height:.3f} um, "
      f"named column.row from the south-west corner")
print()
print(f"{'folder':<44} {'drc':<5} {'windows':>7} {'new':>5} {'union':>5} {'judged':>6} {'stock':>7}")
union = set()
for run in runs:
    new = run["squares"] - union
    union |= run["squares"]
    print(f"{run['folder']:<44} {run['report']['status']:<5} {len(run['squares']):>7} {len(new):>5} "
          f"{len(union):>5} {len(run['judged']):>6} {run['report']['stock']:>7}")
print()
for run in runs:
    ids = " ".join(f"{column}.{row}" for column, row in sorted(run["squares"]))
    print(f"windows of {run['folder']}: {ids}")
    for rule, x0, y0, x1, y1 in run["judged"]:
        column = min(int(((x0 + x1) / 2 - outline[0]) / width), columns - 1)
        row = min(int(((y0 + y1) / 2 - outline[1]) / height), rows - 1)
        print(f"  judged {rule} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) in window {column}.{row}")
print()
print(f"placed by plurality: {len(by_plurality)} window files (the fullest square at least "
      f"{PLURALITY:g} times the next)")
for path, square, count, runner_up, small in by_plurality:
    print(f"  {path}: window {square[0]}.{square[1]}, {count} of {small} small shapes, next square {runner_up}")
print()
print(f"union     {len(union)} of {total} windows drawn, {total - len(union)} never drawn")
print()
print("map       # drawn, . never drawn; north at the top, column 0 at the left")
for row in reversed(range(rows)):
    print(f"  {row:>3}   " + "".join("#" if (column, row) in union else "." for column in range(columns)))
print()
print("never drawn (um)")
for row in range(rows):
    for column in range(columns):
        if (column, row) in union:
            continue
        x0, y0, x1, y1 = square_box((column, row), outline, grid)
        print(f"  {column:>2}.{row:<2}  ({x0:8.3f}, {y0:8.3f}) to ({x1:8.3f}, {y1:8.3f})")
