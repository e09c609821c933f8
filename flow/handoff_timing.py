#!/usr/bin/env python3
"""Hand-off timer's slacks against sign-off's run of the same layout."""

import argparse
import functools
import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PS = 2.0

# Port groups as the constraints list them
GROUPS = [
    ("request inputs", "input", "req_valid req_write req_addr[*] req_wdata[*] req_mask[*]"),
    ("response outputs", "output", "req_ready resp_valid resp_data[*] resp_replay"),
    ("L2 inputs", "input", "l2_rd_ready l2_fill_valid l2_fill_data[*] l2_fill_last l2_evict_ready"),
    ("L2 outputs", "output",
     "l2_rd_valid l2_rd_addr[*] l2_fill_ready l2_evict_valid l2_evict_addr[*] l2_evict_data[*] l2_evict_last"),
    ("APB inputs", "input", "apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]"),
    ("APB outputs", "output", "apb_prdata[*] apb_pready apb_pslverr"),
    ("fault outputs", "output", "fault_corrected fault_uncorrected fault_lockstep"),
    ("scan inputs", "input", "scan_en scan_in[*]"),
    ("scan outputs", "output", "scan_out[*]"),
]
UNGROUPED = {"clk", "pclk", "rst_n", "presetn"}
SIDES = (("max", "setup"), ("min", "hold"))


class Failure(Exception):
    pass


def pattern(words):
    return re.compile("|".join(re.escape(word).replace(r"\*", r"\d+") for word in words.split()))


PATTERNS = [(name, direction, pattern(words)) for name, direction, words in GROUPS]


@functools.lru_cache(maxsize=None)
def group_of(port):
    """The group and direction of a port name, or None."""
    found = [(name, direction) for name, direction, regex in PATTERNS if regex.fullmatch(port)]
    if len(found) > 1:
        raise Failure(f"port {port} falls in the groups {', '.join(name for name, _ in found)}")
    return found[0] if found else None


def read_rows(path):
    """Endpoint rows, worst rows and port rows of one timing session."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} does not end with its end row: the session did not finish")
    ends = {"max": [], "min": []}
    worst = {}
    ports = {"max": {}, "min": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                side, role, is_port, slack, pin, start = fields[1:7]
                ends[side].append((role, is_port == "1", float(slack), pin, start))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]][fields[2]] = float(fields[3])
        except (ValueError, KeyError) as error:
            raise Failure(f"{path}:{number}: unread row ({error}): {line}")
    for side, _ in SIDES:
        if side not in worst or not ends[side]:
            raise Failure(f"{path} has no {side} rows")
    return ends, worst, ports


def group_worst(ends, side):
    """Worst endpoint slack of each group: outputs at their own port, inputs by the start of each endpoint's worst path."""
    worst = {}
    for role, is_port, slack, pin, start in ends[side]:
        for port, direction in ((pin, "output"), (start, "input")):
            if port == pin and not is_port:
                continue
            found = group_of(port)
            if found is not None and found[1] == direction:
                worst[found[0]] = min(slack, worst.get(found[0], slack))
    return worst


def every_path(ports, side):
    worst = {}
    for port, slack in ports[side].items():
        found = group_of(port)
        if found is None:
            if port not in UNGROUPED:
                raise Failure(f"port {port} is in no group")
            continue
        worst[found[0]] = min(slack, worst.get(found[0], slack))
    return worst


def ps(value):
    return "no path" if value is None else f"{value * 1000:+.1f}"


def compare(signoff_ns, handoff_ns):
    if signoff_ns is None and handoff_ns is None:
        return "", ""
    if signoff_ns is None or handoff_ns is None:
        return "", "FLAG, path on one side only"
    difference = (handoff_ns - signoff_ns) * 1000
    return f"{difference:+.1f}", "FLAG, over 2 ps" if abs(difference) > LIMIT_PS else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder, with report.json and timing/")
    parser.add_argument("--layout", required=True, help="the build's final DEF, as sign-off's record names it")
    parser.add_argument("--timing", type=Path, required=True, help="folder of the hand-off timer's MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    record_path = arguments.signoff / "report.json"
    if not record_path.is_file():
        raise Failure(f"{record_path} is missing")
    record = json.loads(record_path.read_text())
    judged = record.get("inputs", {}).get(arguments.layout)
    layout_sum = hashlib.sha256(Path(arguments.layout).read_bytes()).hexdigest()
    if judged != layout_sum:
        raise Failure(f"the sign-off run in {arguments.signoff} did not judge this {arguments.layout}"
                      f" (sha256 {str(judged)[:8]}, this one is {layout_sum[:8]})")

    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            signoff_tsv = arguments.signoff / "timing" / mode / corner / "sta.tsv"
            signoff_ends, signoff_worst, _ = read_rows(signoff_tsv)
            handoff_ends, handoff_worst, handoff_ports = read_rows(arguments.timing / f"{mode}_{corner.lower()}.tsv")
            for side, check in SIDES:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in record.get("figures", {}):
                    raise Failure(f"{record_path} has no figure {key}")
                figure = record["figures"][key]
                if abs(figure - signoff_worst[side]) > 1e-6:
                    raise Failure(f"{key} is {figure} in {record_path} but {signoff_worst[side]} in {signoff_tsv}")
                rows.append((mode, corner, f"worst {check}", figure, handoff_worst[side], None))
            for side, check in SIDES:
                count = (len(signoff_ends[side]), len(handoff_ends[side]))
                rows.append((mode, corner, f"{check} endpoints", count[0], count[1], "count"))
            for side, check in SIDES:
                signoff_groups = group_worst(signoff_ends, side)
                handoff_groups = group_worst(handoff_ends, side)
                handoff_paths = every_path(handoff_ports, side)
                for name, _, _ in GROUPS:
                    rows.append((mode, corner, f"{name}, {check}", signoff_groups.get(name),
                                 handoff_groups.get(name), handoff_paths.get(name)))

    header = ("Mode", "Corner", "Figure", "Sign-off", "Hand-off", "Difference", "Every path", "Flag")
    table = [header]
    flags = 0
    for mode, corner, figure, signoff, handoff, extra in rows:
        if extra == "count":
            difference = handoff - signoff
            flag = "FLAG, endpoints differ" if difference else ""
            table.append((mode, corner, figure, str(signoff), str(handoff), f"{difference:+d}", "", flag))
        else:
            difference, flag = compare(signoff, handoff)
            table.append((mode, corner, figure, ps(signoff), ps(handoff), difference,
                          "" if extra is None else ps(extra), flag))
        flags += bool(table[-1][-1])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"Slacks in ps. Sign-off: {arguments.signoff}. {flags} of {len(rows)} figures flagged.")
    lines.append("A group's figure is its worst endpoint row, at the port for outputs and by the start of the"
                 " endpoint's worst path for inputs.")
    lines.append("Every path is the hand-off timer's worst path from or to any port of the group.")
    text = "\n".join(lines) + "\n"
    arguments.table.write_text(text)
    print(text, end="")
    print(f"handoff_timing: {len(rows)} figures compared, {flags} flagged, table in {arguments.table}")

    # A group without a timed path has no figure, which is a failure and not a pass
    missing = [f"{mode} {corner} {figure} ({'sign-off' if signoff is None else 'hand-off'})"
               for mode, corner, figure, signoff, handoff, extra in rows
               if extra != "count" and (signoff is None or handoff is None)]
    if missing:
        raise Failure(f"{len(missing)} figures have no timed path: {', '.join(missing)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"handoff_timing: FAIL, {failure}")
        sys.exit(1)
