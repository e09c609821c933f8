#!/usr/bin/env python3
"""DRC windows judged by sign-off's deck in the given sign-off runs.

runs/drc_windows.py START.def ECO.def RUN_FOLDER...
    the windows that hold a new cell or a rerouted wire of the ECO, and which
    of them the runs judged (the table of runs/eco01.rst)
runs/drc_windows.py --die DESIGN.def RUN_FOLDER...
    every window of the die: which runs judged it, and the markers that fell
    in it, those of rules that stock blocks break and the others (the map of
    runs/release111.rst)

Run with $PYTHON_EXE, which has the klayout module. The die is cut into the
deck's 23 x 19 grid of windows, and a window of a run is placed on that grid
by the middle of its vias."""
import glob
import json
import re
import sys

import klayout.db as kdb

COLUMNS, ROWS = 23, 19
GDS_SCALE = 4000.0  # the kit's GDS is drawn at four times the DEF size, in nm
# V1 to V8: small shapes, each written because it touches the window, where
# a wire or a supply rail can reach far beyond it and the tap that the deck
# adds for the latch-up rule (no via) can lie in another window
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def read_def(path):
    """Die size, components (name, master, x, y) and each net's routing text."""
    units = 1000
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[2] / units, numbers[3] / units)
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", text)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(text)
    return units, die, components, nets


def wires(routing, units):
    """Straight pieces of a net's routed wires, in microns: each routing
    statement (the first, or one after NEW) is a path through its points."""
    pieces = []
    for statement in re.split(r"\bNEW\b", " ".join(routing)):
        # a RECT patch holds offsets from the last point, not a point
        statement = re.sub(r"RECT \( [-\d ]+ \)", "", statement)
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement):
            point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
            pieces.append((last or point, point))
            last = point
    return pieces


def window_of(x, y, die):
    return (min(int(x / (die[0] / COLUMNS)), COLUMNS - 1), min(int(y / (die[1] / ROWS)), ROWS - 1))


def judged_windows(folder, die):
    windows = set()
    for path in glob.glob(f"{folder}/drc/window*.gds"):
        if not glob.glob(path[:-4] + ".lyrdb"):
            sys.exit(f"{path}: the deck wrote no report for this window")
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = kdb.Box()
        for layer in VIA_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                box += kdb.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            sys.exit(f"{path}: no via to place the window by")
        window = window_of(box.center().x / GDS_SCALE, box.center().y / GDS_SCALE, die)
        if window in windows:
            sys.exit(f"{path}: placed on window {window}, which another window of the run holds")
        windows.add(window)
    return windows


def failing_rules(folder):
    """Rules that the run's drc check failed on, from its report."""
    with open(f"{folder}/report.json") as file:
        report = json.load(file)
    check = report["checks"].get("drc")
    if check is None or check["status"] not in ("pass", "fail"):
        sys.exit(f"{folder}: the drc check did not run to a verdict")
    return {item["name"][5:] for item in check["items"] if item["name"].startswith("rule/") and item["status"] != "pass"}


def markers(folder, die, windows):
    """(window, rule) of each marker in the run's violations.txt: the judged
    window that holds the middle of its box, else one that its box touches."""
    found = []
    with open(f"{folder}/drc/violations.txt") as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{folder}/drc/violations.txt: line not read: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            middle = window_of((x0 + x1) / 2, (y0 + y1) / 2, die)
            if middle not in windows:
                low, high = window_of(x0 - 0.01, y0 - 0.01, die), window_of(x1 + 0.01, y1 + 0.01, die)
                touched = [(column, row) for column in range(low[0], high[0] + 1) for row in range(low[1], high[1] + 1)]
                middle = next((window for window in touched if window in windows), None)
                if middle is None:
                    sys.exit(f"{folder}/drc/violations.txt: marker touches no judged window: {line.strip()}")
            found.append((middle, fields[0]))
    return found


def die_map(design_def, folders):
    units, die, components, _ = read_def(design_def)
    logic = {}
    for master, x, y in components.values():
        if not master.startswith(("FILLER", "TAPCELL", "fakeram")):
            window = window_of(x, y, die)
            logic[window] = logic.get(window, 0) + 1
    judged_by, stock, other = {}, {}, {}
    print(f"{'run':<10} {'windows':>7} {'new':>4} {'union':>5} {'stock markers':>13} {'other':>5}")
    union = set()
    for folder in folders:
        name = folder.rstrip("/").split("/")[-1]
        windows = judged_windows(folder, die)
        if not windows:
            sys.exit(f"{folder}: no judged window found")
        failing = failing_rules(folder)
        counted = [0, 0]
        for window, rule in markers(folder, die, windows):
            if rule in failing:
                other[window] = other.get(window, 0) + 1
                counted[1] += 1
            else:
                stock[window] = stock.get(window, 0) + 1
                counted[0] += 1
        new = windows - union
        union |= windows
        for window in windows:
            judged_by.setdefault(window, []).append(name)
        print(f"{name:<10} {len(windows):7d} {len(new):4d} {len(union):5d} {counted[0]:13d} {counted[1]:5d}")
    print()
    print("Draws that judged each window (row 18 at the top, column 0 at the left; . none, + ten or more):")
    for row in reversed(range(ROWS)):
        cells = [judged_by.get((column, row), []) for column in range(COLUMNS)]
        print(f"{row:3d} " + "".join("." if not runs else "+" if len(runs) > 9 else str(len(runs)) for runs in cells))
    print("    " + "".join(str(column % 10) for column in range(COLUMNS)))
    print()
    for column in range(COLUMNS):
        for row in range(ROWS):
            runs = judged_by.get((column, row), [])
            print(f"window col {column:2d} row {row:2d}: logic cells {logic.get((column, row), 0):4d}, "
                  f"stock markers {stock.get((column, row), 0):6d}, "
                  f"other {other.get((column, row), 0):3d}, judged by {', '.join(runs) or 'none'}")
    missing = COLUMNS * ROWS - len(judged_by)
    print(f"windows with logic cells: {len(logic)}, judged {sum(1 for window in logic if window in judged_by)}; "
          f"windows without: {COLUMNS * ROWS - len(logic)}, judged {sum(1 for window in judged_by if window not in logic)}")
    print(f"judged {len(judged_by)} of {COLUMNS * ROWS} windows; not judged: {missing}; "
          f"markers outside the stock rules: {sum(other.values())}")


def main():
    if sys.argv[1] == "--die":
        die_map(sys.argv[2], sys.argv[3:])
        return
    start_def, eco_def, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    units, die, start_cells, start_nets = read_def(start_def)
    _, _, eco_cells, eco_nets = read_def(eco_def)

    targets = {}
    for name, (master, x, y) in eco_cells.items():
        if name not in start_cells and not master.startswith("FILLER"):
            targets.setdefault(window_of(x, y, die), set()).add(f"cell {name}")
    rerouted = [name for name, routing in eco_nets.items() if start_nets.get(name) != routing]
    step = min(die[0] / COLUMNS, die[1] / ROWS) / 4
    for name in rerouted:
        for (x0, y0), (x1, y1) in wires(eco_nets[name], units):
            count = int(max(abs(x1 - x0), abs(y1 - y0)) / step) + 1
            for i in range(count + 1):
                x = x0 + (x1 - x0) * i / count
                y = y0 + (y1 - y0) * i / count
                targets.setdefault(window_of(x, y, die), set()).add(f"net {name}")

    judged_by = {}
    for folder in folders:
        for window in judged_windows(folder, die):
            judged_by.setdefault(window, []).append(folder.rstrip("/").split("/")[-1])

    print(f"new cells {sum(1 for n in eco_cells if n not in start_cells and not eco_cells[n][0].startswith('FILLER'))}, "
          f"nets with other wires {len(rerouted)}, windows holding either {len(targets)}")
    for folder in folders:
        print(f"run {folder}: {len(judged_windows(folder, die))} windows")
    missing = []
    for window in sorted(targets):
        runs = judged_by.get(window, [])
        cells = sum(1 for item in targets[window] if item.startswith("cell"))
        nets = len(targets[window]) - cells
        print(f"window col {window[0]:2d} row {window[1]:2d}: {cells:2d} cells {nets:3d} nets, judged by {', '.join(runs) or 'none'}")
        if not runs:
            missing.append(window)
            print("    " + ", ".join(sorted(targets[window])))
    print(f"judged {len(targets) - len(missing)} of {len(targets)} windows; not judged: {len(missing)}")


if __name__ == "__main__":
    main()
