import fnmatch
import os
import re
import sys
import tomllib

# Sign-off's timer counts a port delay that has a reference pin from the reference register's late
# arrival for -max and its early arrival for -min, at inputs and outputs alike. The numbers written here
# add those arrivals to the input budgets and take them from the output budgets.
HELPER = re.compile(r"source\s+\S*signoff/sdc\.tcl")
SIBLING = re.compile(r"source \[file join \[file dirname \[info script\]\] ([\w.]+)\]")
ARRIVAL = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]")
DELAY = re.compile(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)")
# conditions of the project's constraints and their value in a session on the final layout
CONDITIONS = {
    "[info exists ::clock_tree_built] && $::clock_tree_built": True,
    "![info exists ::timing_view] || !$::timing_view": True,
}


def fail(text):
    raise SystemExit(f"constraints.py: {text}")


def read_resolved(path):
    references = {}
    groups = {}
    bounds = []
    main_mode = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 7:
                name, clock, pin, late, early, source = fields[1:]
                references[name] = {"clock": clock, "pin": pin, "late": float(late), "early": float(early),
                                    "source": source}
            elif fields[0] == "ports" and len(fields) == 3:
                groups[int(fields[1])] = fields[2]
            elif fields[0] == "bound" and len(fields) == 4:
                bounds.append((fields[3], int(fields[1]), fields[2]))
            elif fields[0] == "main" and len(fields) == 2:
                main_mode = fields[1]
            else:
                fail(f"{path}: cannot read '{line.strip()}'")
    if not references:
        fail(f"{path}: no reference register")
    return references, groups, bounds, main_mode


def read_port_budgets(config):
    entries = []
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    if "include" in data:
        entries += read_port_budgets(data["include"])
    entries += data.get("timing", {}).get("port", [])
    return entries


def budget_entry(entries, port, mode):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry
    fail(f"no port budget matches {port} in {mode}")


def describe(entry, direction):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    label = " ".join(names)
    if f"{direction}_pct" in entry:
        return f"{label} in the limits, {entry[f'{direction}_pct'][1]:g}% of the period"
    return f"{label} in the limits"


def expand(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            sibling = SIBLING.fullmatch(line.strip())
            if sibling:
                lines += expand(os.path.join(os.path.dirname(path), sibling.group(1)))
            else:
                lines.append((path, number, line.rstrip("\n")))
    return lines


def unfold(lines):
    out = []
    at = 0
    while at < len(lines):
        path, number, line = lines[at]
        block = re.fullmatch(r"if \{(.*)\} \{", line)
        if block:
            if block.group(1) not in CONDITIONS:
                fail(f"{path}:{number}: unknown condition {block.group(1)}")
            body = []
            at += 1
            while lines[at][2] != "}":
                if not lines[at][2].startswith("    "):
                    fail(f"{lines[at][0]}:{lines[at][1]}: cannot read the block")
                body.append((lines[at][0], lines[at][1], lines[at][2][4:]))
                at += 1
            if CONDITIONS[block.group(1)]:
                out += body
        elif re.fullmatch(r"(for|foreach) .* \{", line):
            while lines[at][2] != "}":
                out.append(lines[at])
                at += 1
            out.append(lines[at])
        elif line.startswith("if ") or line.startswith("}"):
            fail(f"{path}:{number}: cannot read '{line}'")
        else:
            out.append((path, number, line))
        at += 1
    return out


def group_comment(lines, groups, entries, mode, clock):
    budgets = {}
    described = set()
    for path, number, line in lines:
        delay = DELAY.fullmatch(line.strip())
        if not delay or delay.group(2) != DELAY.fullmatch(lines[0][2].strip()).group(2):
            break
        direction, _, side, budget, _ = delay.groups()
        if side == "max":
            budgets[direction] = float(budget)
        described.add(describe(budget_entry(entries, groups[number], mode), direction))
    if len(set(budgets.values())) == 1:
        amount = f"{next(iter(budgets.values())):g} ps budget"
    else:
        amount = " and ".join(f"{value:g} ps {direction} budget" for direction, value in sorted(budgets.items()))
    return f"# {amount} ({'; '.join(sorted(described))}), from the {clock} arrival above"


def main():
    sdc, resolved, config, level, mode, corner, out_path = sys.argv[1:]
    references, groups, bounds, main_mode = read_resolved(resolved)
    entries = read_port_budgets(config)
    lines = unfold(expand(sdc))

    clocks = {}
    outputs = {}
    bounded = {(path, number): line.strip() for path, number, line in lines}
    text = [
        f"# {level} in {mode} at {corner.upper()}, written by flow/handoff/constraints.py from {sdc} and the final layout",
        "# on-chip variation, as sign-off times it",
        "set_operating_conditions -analysis_type on_chip_variation",
        "",
    ]
    group = None
    for at, (path, number, line) in enumerate(lines):
        stripped = line.strip()
        if HELPER.fullmatch(stripped):
            # the explanation goes ahead of the label of the group that sourced the helper
            label = len(text)
            while label > 0 and text[label - 1].startswith("#"):
                label -= 1
            explanation = [
                "# port budgets against the mean clock arrival",
                "# Sign-off counts every budget from the clock at the register nearest the mean arrival, late for",
                "# -max and early for -min. Each input delay is its budget plus that arrival, and each output delay",
                "# its budget minus it. The arrival is taken from the clock's source pin, because the timer adds a",
            ]
            if main_mode:
                explanation += [
                    f"# generated clock's latency up to there itself. Both modes take the registers chosen in {main_mode},",
                    f"# which matters where two lie equally near the mean. At {corner.upper()}, with the derates above:",
                ]
            else:
                explanation.append(f"# generated clock's latency up to there itself. At {corner.upper()}, with the derates above:")
            for reference in sorted(references.values(), key=lambda reference: reference["clock"]):
                explanation.append(f"#   {reference['clock']} at {reference['pin']}, {reference['late']:.2f} ps late "
                                   f"and {reference['early']:.2f} ps early from {reference['source']}")
            if label < len(text):
                explanation.append("")
            text[label:label] = explanation
            continue
        arrival = ARRIVAL.fullmatch(stripped)
        if arrival:
            name, clock = arrival.groups()
            if name not in references or references[name]["clock"] != clock:
                fail(f"{path}:{number}: no reference register resolved for {name}")
            clocks[name] = clock
            continue
        delay = DELAY.fullmatch(stripped)
        if delay:
            direction, name, side, budget, ports = delay.groups()
            if name not in clocks:
                fail(f"{path}:{number}: {name} is used before it is set")
            if path != sdc or number not in groups:
                fail(f"{path}:{number}: the session gave no ports for this delay")
            reference = references[name]
            if group != name:
                text.append(group_comment(lines[at:], groups, entries, mode, reference["clock"]))
                group = name
            arrival_time = reference["late"] if side == "max" else reference["early"]
            value = float(budget) + arrival_time if direction == "input" else float(budget) - arrival_time
            text.append(f"set_{direction}_delay -clock {reference['clock']} -{side} {value:.2f} {ports}")
            if direction == "output" and side == "max" and ports not in outputs.setdefault(reference["clock"], []):
                outputs[reference["clock"]].append(ports)
            continue
        if re.search(r"\$(" + "|".join(map(re.escape, references)) + r")\b", line) or "mean_clock_arrival" in line \
                or "at_mean_arrival" in line or stripped.startswith("source "):
            fail(f"{path}:{number}: cannot write '{stripped}' without the helper")
        group = None
        text.append(line)

    if bounds:
        text += [
            "",
            "# bounds that ignore clock latency, at the outputs",
            "# Sign-off's timer drops the reference register's arrival from an output delay on a path whose bound",
            "# ignores clock latency. These paths are bounded again, less the arrival that the output delays hold.",
        ]
    for path, number, clock in bounds:
        bound = re.fullmatch(r"set_max_delay (\S+) -ignore_clock_latency -from (.+)", bounded.get((path, number), ""))
        if not bound or clock not in outputs:
            fail(f"{path}:{number}: cannot bound '{bounded.get((path, number), '')}' again at the {clock} outputs")
        late = next(reference["late"] for reference in references.values() if reference["clock"] == clock)
        ends = " ".join(outputs[clock])
        text.append(f"set_max_delay {float(bound.group(1)) - late:.2f} -ignore_clock_latency -from {bound.group(2)} "
                    f"-to [concat {ends}]")

    missing = set(references) - set(clocks)
    if missing:
        fail(f"{sdc}: the session resolved {', '.join(sorted(missing))}, which the constraints never set")
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
