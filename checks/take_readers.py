#!/usr/bin/env python3
"""Lists the registers, instances and output ports that the --source wires reach in one cycle.

The walk through the flat netlist stops at registers and at the --exit wires, and every register
it reaches must be named by --allow.
"""

import argparse
import json
import sys

REGISTERS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$mem", "$mem_v2",
}


def fail(message):
    print(f"READERS FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", nargs="+", required=True)
    parser.add_argument("--exit", nargs="*", default=[])
    parser.add_argument("--allow", nargs="*", default=[])
    options = parser.parse_args()

    try:
        with open(options.netlist) as stream:
            design = json.load(stream)
        module = design["modules"][options.top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read module {options.top} from {options.netlist} ({error})")

    names = module["netnames"]
    for name in options.source + options.exit + options.allow:
        if name not in names:
            fail(f"no wire {name} in {options.top}")

    def bits(name):
        return {bit for bit in names[name]["bits"] if isinstance(bit, int)}

    # public wire names of each bit, for the report
    bit_names = {}
    for name, net in names.items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names.setdefault(bit, set()).add(name)

    # cells by input bit
    readers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cell_name} of type {cell['type']} has no port directions")
        for port, connection in cell["connections"].items():
            if directions.get(port) in ("input", "inout"):
                for bit in connection:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append(cell_name)

    stops = set()
    for name in options.exit:
        stops |= bits(name)

    allowed = set()
    for name in options.allow:
        allowed |= bits(name)

    output_bits = {}
    for port, description in module["ports"].items():
        if description["direction"] in ("output", "inout"):
            for bit in description["bits"]:
                if isinstance(bit, int):
                    output_bits[bit] = port

    # forward walk
    reached = {}
    seen = set()
    frontier = set()
    for name in options.source:
        frontier |= bits(name)
    while frontier:
        bit = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in output_bits:
            reached[f"output {output_bits[bit]}"] = False
        for cell_name in readers.get(bit, []):
            cell = module["cells"][cell_name]
            directions = cell["port_directions"]
            outputs = [bit for port, connection in cell["connections"].items()
                       if directions.get(port) == "output" for bit in connection if isinstance(bit, int)]
            if cell["type"] in REGISTERS or not cell["type"].startswith("$"):
                state = outputs if outputs else [None]
                for output in state:
                    label = ", ".join(sorted(bit_names.get(output, {cell_name})))
                    key = f"{cell['type']} {label}"
                    reached[key] = reached.get(key, True) and output in allowed
                continue
            frontier |= {output for output in outputs if output not in stops}

    if not reached:
        fail("the source wires reach no register")
    for label, ok in sorted(reached.items()):
        print(f"{'reached' if ok else 'REACHED'} {label}")
    bad = [label for label, ok in reached.items() if not ok]
    if bad:
        fail(f"{len(bad)} registers, instances or ports outside --allow are reached")
    print(f"READERS PASSED: {len(reached)} registers reached, all allowed")


if __name__ == "__main__":
    main()
