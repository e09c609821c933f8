#!/usr/bin/env python3
"""Power and area of the standard cells by unit and by kind of cell.

runs/power_split.py CELLS.tsv SIGNOFF_RUN LAYOUT_FOLDER

CELLS.tsv is written by runs/power_cells.tcl from the layout's final
database, SIGNOFF_RUN is a sign-off run folder that judged that layout (its
report.json, power/instances.tsv and activity/activity.tcl are read), and
LAYOUT_FOLDER holds the stage DEFs, from which the stage that added each
buffer is read. The tables of runs/power01.rst are this script's output."""
import collections
import csv
import json
import re
import sys

UNITS = ["u_main", "u_checker", "u_lag", "u_compare", "u_read_flip", "u_bridge", "top"]
UNIT_NAMES = {
    "u_main": "main copy",
    "u_checker": "checker copy",
    "u_lag": "lag",
    "u_compare": "compare",
    "u_read_flip": "read injection",
    "u_bridge": "APB bridge",
    "top": "top level",
}
KINDS = ["flop", "clock gate", "logic", "tie", "clock tree", "repair buffer", "hold buffer", "port buffer"]
STAGES = ["place_2", "detail_place", "cts", "route"]
STAGE_NAMES = {
    "place_2": "timing-driven placement (slew, capacitance, fanout)",
    "detail_place": "repair after placement",
    "cts": "repair after the clock tree",
    "route": "repair on the global routes",
}
CLOCK_RATE = None


def fail(message):
    print(f"power_split: FAIL, {message}")
    sys.exit(1)


def kind_of(name, master):
    leaf = name.split("/")[-1]
    if re.fullmatch(r"hold\d+", leaf):
        return "hold buffer"
    if re.fullmatch(r"(input|output)\d+", leaf):
        return "port buffer"
    if leaf.startswith(("clkbuf_", "clock_macro_", "clock_leaf_")):
        return "clock tree"
    if re.fullmatch(r"(rebuffer|load_slew|split|wire|max_cap|max_length)\d+", leaf):
        return "repair buffer"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)/", name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return "top"


def read_components(path):
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        fail(f"no components read from {path}")
    return names


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set "):
                fail(f"unread activity line: {line.strip()[:80]}")
    return activity


def main():
    if len(sys.argv) != 4:
        fail("usage: power_split.py CELLS.tsv SIGNOFF_RUN LAYOUT_FOLDER")
    cells_path, run, layout = sys.argv[1:]
    report = json.load(open(f"{run}/report.json"))
    figures = report.get("figures", {})
    for key in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw", "cell_area_um2"]:
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")

    power = {}
    with open(f"{run}/power/instances.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    activity = read_activity(f"{run}/activity/activity.tcl")
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("no activity of clk")

    stage_sets = {stage: read_components(f"{layout}/{stage}.def") for stage in STAGES}

    cells = list(csv.DictReader(open(cells_path), delimiter="\t"))
    if not cells:
        fail(f"no cells in {cells_path}")

    # Power and area by unit and kind; buffers count with the unit of the cell they drive
    power_table = collections.defaultdict(float)
    area_table = collections.defaultdict(float)
    count_table = collections.defaultdict(int)
    leakage_by_vt = collections.defaultdict(float)
    area_by_vt = collections.defaultdict(float)
    missing = 0
    clock_pin = 0.0
    clock_pin_free = 0.0
    idle_flop = collections.defaultdict(list)
    flops = []
    repair = collections.defaultdict(lambda: [0, 0.0, 0.0])
    repair_nets = collections.defaultdict(lambda: [0, 0.0])
    hold = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for cell in cells:
        name, master = cell["instance"], cell["master"]
        kind = kind_of(name, master)
        unit = unit_of(name)
        if kind in ("hold buffer", "repair buffer", "port buffer") and cell["load_units"]:
            loads = cell["load_units"].split(",")
            unit = loads[0] if len(loads) == 1 and loads[0] in UNITS else unit
        if name not in power:
            missing += 1
            continue
        internal, switching, leakage, total = power[name]
        area = float(cell["area_um2"])
        power_table[(unit, kind)] += total
        area_table[(unit, kind)] += area
        count_table[(unit, kind)] += 1
        vt = master.rsplit("_", 1)[-1]
        leakage_by_vt[vt] += leakage
        area_by_vt[vt] += area
        if kind == "flop":
            clock = activity.get(f"{name.replace('/', '.')}.CLK")
            data = activity.get(f"{name.replace('/', '.')}.D")
            flops.append((name, master, internal, clock, data))
            if clock is not None and data == 0 and abs(clock - clock_rate) < 0.01 * clock_rate:
                idle_flop[master].append(internal)
        if kind == "repair buffer":
            first = next((stage for stage in STAGES if name in stage_sets[stage]), "route")
            key = (first, name.split("/")[-1].rstrip("0123456789"))
            repair[key][0] += 1
            repair[key][1] += area
            repair[key][2] += total
            net_key = (cell["driver_unit"], cell["load_units"])
            repair_nets[net_key][0] += 1
            repair_nets[net_key][1] += area
        if kind == "hold buffer":
            pin = cell["first_load"].rsplit("/", 1)[-1]
            end = "SI" if pin == "SI" else ("macro" if cell["load_units"] == "macro" else "D" if pin == "D" else "other")
            key = (cell["driver_unit"], cell["load_units"], end)
            hold[key][0] += 1
            hold[key][1] += area
            hold[key][2] += total
    if missing:
        fail(f"{missing} cells of {cells_path} are not in the power table: not the same layout")

    # Clock pin power of the flops: the internal power of a flop whose data never
    # toggles, per master, scaled by each flop's clock activity
    for name, master, internal, clock, data in flops:
        if clock is None:
            fail(f"no clock activity for {name}")
        if master in idle_flop:
            idle = sorted(idle_flop[master])[len(idle_flop[master]) // 2]
        else:
            # A master with no idle flop on a free clock (the reset synchronizers)
            # is priced by its least internal power
            idle = min(entry[2] for entry in flops if entry[1] == master)
        share = idle * clock / clock_rate
        clock_pin += share
        if abs(clock - clock_rate) < 0.01 * clock_rate:
            clock_pin_free += share

    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"run {report.get('run', run)}, layout {layout}")
    print()
    print("Workload power (mW)")
    print(f"  total {figures['power_mw']:.2f}, macros {figures['macro_power_mw']:.2f}, standard cells {logic:.2f}")
    print(f"  groups: clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
          f"combinational {figures['combinational_power_mw']:.2f}, leakage in these {figures['leakage_power_mw']:.2f}")
    print(f"  flop clock pins {clock_pin * 1e3:.2f} (of which free-running clocks {clock_pin_free * 1e3:.2f})")
    print()

    def table(title, values, scale, digits):
        print(title)
        header = "  " + f"{'unit':<16}" + "".join(f"{kind[:13]:>14}" for kind in KINDS) + f"{'total':>10}"
        print(header)
        totals = collections.defaultdict(float)
        for unit in UNITS:
            row = [values.get((unit, kind), 0.0) * scale for kind in KINDS]
            for kind, value in zip(KINDS, row):
                totals[kind] += value
            print("  " + f"{UNIT_NAMES[unit]:<16}" + "".join(f"{value:>14.{digits}f}" for value in row)
                  + f"{sum(row):>10.{digits}f}")
        print("  " + f"{'total':<16}" + "".join(f"{totals[kind]:>14.{digits}f}" for kind in KINDS)
              + f"{sum(totals.values()):>10.{digits}f}")
        print()

    table("Standard-cell power by unit and kind (mW); buffers count with the unit that they drive", power_table, 1e3, 3)
    table("Standard-cell area by unit and kind (um2)", area_table, 1.0, 1)
    table("Cells by unit and kind", count_table, 1.0, 0)

    print("Leakage and area by threshold voltage")
    for vt in sorted(leakage_by_vt):
        print(f"  {vt:<4} leakage {leakage_by_vt[vt] * 1e3:7.3f} mW, area {area_by_vt[vt]:8.1f} um2")
    print()

    print("Repair buffers by the stage that added them")
    for (stage, prefix), (count, area, total) in sorted(repair.items(), key=lambda item: -item[1][1]):
        print(f"  {STAGE_NAMES[stage]:<54} {prefix:<10} {count:6d} cells {area:7.1f} um2 {total * 1e3:6.3f} mW")
    print()
    print("Repair buffers by the nets that they buffer (unit of the driver, units of the loads)")
    for (driver, loads), (count, area) in sorted(repair_nets.items(), key=lambda item: -item[1][1])[:14]:
        print(f"  {driver:<12} -> {loads:<34} {count:6d} cells {area:7.1f} um2")
    print()
    print("Hold buffers by path group (start unit, end unit, end pin)")
    for (start, end, pin), (count, area, total) in sorted(hold.items(), key=lambda item: -item[1][1])[:16]:
        print(f"  {start:<12} -> {end:<22} {pin:<6} {count:6d} cells {area:7.1f} um2 {total * 1e3:6.3f} mW")
    print()
    print(f"power_split: PASS, {len(cells)} cells, {len(flops)} flops")


if __name__ == "__main__":
    main()
