#!/usr/bin/env python3
# Gives every gate input that reads a reset synchronizer output, in the cone of each flop, its own copy
import argparse
import json
import sys

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}

# State elements: clock pin and the pins that take data
STATE = {
    "$_DFF_P_": ("C", ["D"]),
    "$_DFF_N_": ("C", ["D"]),
    "$_DFF_PN0_": ("C", ["D"]),
    "$_DFF_PN1_": ("C", ["D"]),
    "$_DFF_NN0_": ("C", ["D"]),
    "$_DFF_NN1_": ("C", ["D"]),
    "$_DLATCH_P_": ("E", ["D"]),
    "$_DLATCH_N_": ("E", ["D"]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scope", action="append", required=True)
    options = parser.parse_args()

    with open(options.source) as source:
        design = json.load(source)
    module = design["modules"][options.top]
    cells = module["cells"]
    nets = module["netnames"]

    def single_bit(name):
        bits = nets[name]["bits"]
        if len(bits) != 1:
            sys.exit(f"{name} is not a single bit")
        return bits[0]

    resets = {single_bit(name): name for name in options.reset}
    clocks = {single_bit(name): name for name in options.clock}

    # Copy ports, filled from bit 0 upwards
    copy_ports = {}
    for reset in options.reset:
        for clock in options.clock:
            port = module["ports"].get(f"{reset}_at_{clock}")
            if port and port["direction"] == "input":
                copy_ports[(reset, clock)] = {"bits": port["bits"], "used": 0}

    # Gate drivers and the largest bit number in use
    driver = {}
    largest = 1
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    largest = max(largest, bit)
        if cell["type"] in GATES:
            driver[cell["connections"]["Y"][0]] = name
    for net in nets.values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                largest = max(largest, bit)

    # Bits whose gate cone reads a reset
    reads_reset = {}

    def depends(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in reads_reset:
                stack.pop()
                continue
            if not isinstance(top, int):
                reads_reset[top] = False
                stack.pop()
                continue
            if top in resets:
                reads_reset[top] = True
                stack.pop()
                continue
            if top not in driver:
                reads_reset[top] = False
                stack.pop()
                continue
            cell = cells[driver[top]]
            inputs = [b for port, bits in cell["connections"].items() if port != "Y" for b in bits]
            pending = [b for b in inputs if b not in reads_reset]
            if pending:
                stack.extend(pending)
                continue
            reads_reset[top] = any(reads_reset[b] for b in inputs)
            stack.pop()
        return reads_reset[bit]

    # Clock of a state element, found through the gates ahead of its clock pin
    def clock_of(bit):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            if current in clocks:
                found.add(clocks[current])
            elif current in driver:
                cell = cells[driver[current]]
                for port, bits in cell["connections"].items():
                    if port != "Y":
                        stack.extend(bits)
        if len(found) != 1:
            return None
        return found.pop()

    # Scope by source file, since flattening gives ports and nets one name
    def in_scope(cell):
        source = cell.get("attributes", {}).get("src", "")
        return source.split(":")[0].split("/")[-1] in options.scope

    new_cells = {}
    sinks = 0

    def new_bit():
        nonlocal largest
        largest += 1
        nets[f"$reset_copy${largest}"] = {"hide_name": 1, "bits": [largest], "attributes": {}}
        return largest

    def take_copy(reset, clock):
        port = copy_ports.get((reset, clock))
        if port is None:
            sys.exit(f"top has no input {reset}_at_{clock}")
        if port["used"] == len(port["bits"]):
            sys.exit(f"{reset}_at_{clock} is too narrow")
        bit = port["bits"][port["used"]]
        port["used"] += 1
        return bit

    # Clone the gate cone of each state input that reads a reset
    for name, cell in list(cells.items()):
        if not in_scope(cell) or cell["type"] in GATES:
            continue
        if cell["type"] not in STATE:
            sys.exit(f"{name}: cell type {cell['type']} is not handled")
        clock_pin, data_pins = STATE[cell["type"]]
        clock = clock_of(cell["connections"][clock_pin][0])
        touched = False
        clones = {}

        def clone(bit):
            if not depends(bit):
                return bit
            if bit in resets:
                if clock is None:
                    sys.exit(f"{name}: clock not found")
                return take_copy(resets[bit], clock)
            if bit in clones:
                return clones[bit]
            original = cells[driver[bit]]
            if any(not isinstance(b, int) and b not in ("0", "1") for bits in original["connections"].values() for b in bits):
                sys.exit(f"{name}: undefined constant in the cone, optimize it away first")
            connections = {}
            for port, bits in original["connections"].items():
                if port != "Y":
                    connections[port] = [clone(b) for b in bits]
            output = new_bit()
            connections["Y"] = [output]
            new_cells[f"$reset_gate${output}"] = {
                "hide_name": 1,
                "type": original["type"],
                "parameters": original.get("parameters", {}),
                "attributes": original.get("attributes", {}),
                "port_directions": original["port_directions"],
                "connections": connections,
            }
            clones[bit] = output
            return output

        for pin in data_pins:
            bits = cell["connections"][pin]
            if any(depends(b) for b in bits):
                cell["connections"][pin] = [clone(b) for b in bits]
                touched = True
        if touched:
            sinks += 1

    cells.update(new_cells)

    with open(options.target, "w") as target:
        json.dump(design, target)

    print(f"reset copies: {sinks} state elements, {len(new_cells)} gates cloned")
    for (reset, clock), port in sorted(copy_ports.items()):
        print(f"  {reset}_at_{clock}: {port['used']} of {len(port['bits'])}")


if __name__ == "__main__":
    main()
