#!/usr/bin/env python3
"""DRC windows of the ECO: which hold a new cell or a rerouted wire, and which
of those the deck judged in the given sign-off runs.

runs/drc_windows.py START.def ECO.def RUN_FOLDER... (run with $PYTHON_EXE,
which has the klayout module). The die is cut into the deck's 23 x 19 grid of
windows, and a window of a run is placed on that grid by the middle of its
first-metal shapes. Prints the table that runs/eco01.rst quotes."""
import glob
import re
import sys

import klayout.db as kdb

COLUMNS, ROWS = 23, 19
GDS_SCALE = 4000.0  # the kit's GDS is drawn at four times the DEF size, in nm
PROBE_LAYERS = [(21, 0), (25, 0), (1, 0)]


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
            continue
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        for layer in PROBE_LAYERS:
            index = layout.find_layer(*layer)
            if index is None:
                continue
            box = kdb.Region(top.begin_shapes_rec(index)).bbox()
            if box.empty():
                continue
            windows.add(window_of(box.center().x / GDS_SCALE, box.center().y / GDS_SCALE, die))
            break
    return windows


def main():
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
