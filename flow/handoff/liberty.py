import re
import sys

# The timing model is written with the PLL output as an input port, core_clk_source. Its arcs move to
# core_clk_out, where chip integration creates the core clock, and the port is taken out.
SOURCE = "core_clk_source"
OUTPUT = "core_clk_out"
SLEW_VARIABLES = ("related_pin_transition", "input_net_transition")


def read_clock(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            values[name] = float(value)
    return values


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set_timing_derate -(early|late) -cell_delay ([0-9.]+)\s*", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise SystemExit(f"{path}: no design-wide cell derates")
    return derates


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(number) for number in re.findall(r"-?\d+", line)]
                width = (numbers[2] - numbers[0]) / scale
                height = (numbers[3] - numbers[1]) / scale
                return width * height
    raise SystemExit(f"{path}: no DIEAREA")


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        start = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if start:
            name = start.group(1)
            templates[name] = {"variables": [], "indices": []}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_\d : (\w+);", line)
        index = re.match(r'\s*index_\d\("([^"]*)"\);', line)
        if variable:
            templates[name]["variables"].append(variable.group(1))
        elif index:
            templates[name]["indices"].append([float(value) for value in index.group(1).split(",")])
        elif line.strip() == "}":
            name = None
    return templates


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for left in range(len(points) - 1):
        if at <= points[left + 1] or left == len(points) - 2:
            break
    x0, x1 = points[left], points[left + 1]
    y0, y1 = values[left], values[left + 1]
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


# The clock's slew at core_clk_out has no bearing on the block's own tree, which the PLL drives, so
# each table is read at the PLL's output slew along its clock slew axis and holds that value across it.
def shift_table(block, template, slew, offset):
    text = "".join(block[1:-1])
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]
    variables = [] if template == "scalar" else template["variables"]
    if len(variables) == 1 and variables[0] in SLEW_VARIABLES:
        rows = [[interpolate(template["indices"][0], rows[0], slew)] * len(rows[0])]
    elif len(variables) == 2 and variables[0] in SLEW_VARIABLES:
        columns = range(len(rows[0]))
        flat = [interpolate(template["indices"][0], [row[column] for row in rows], slew) for column in columns]
        rows = [flat for _ in rows]
    elif any(variable in SLEW_VARIABLES for variable in variables):
        raise SystemExit(f"no rule for a table over {' and '.join(variables)}")
    rows = [[value + offset for value in row] for row in rows]
    body = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return [block[0], f" values({body});\n", block[-1]]


def shift_group(group, templates, clock, derates):
    kind = re.search(r"timing_type : (\w+);", "".join(group)).group(1)
    early = any("sdf_cond" in line for line in group)
    if "falling" in kind:
        raise SystemExit(f"a {kind} arc of {SOURCE}: only rising edges are moved")
    late_output = clock["arrival_max"]
    early_output = clock["arrival_min"]

    # Setup moves by the latest arrival at core_clk_out and hold by the earliest, and the delays the
    # other way round, so the view keeps the pessimism of the two clock paths from the PLL. The model
    # leaves on-chip variation out of its delay arcs, and the top derates the view's cell like any
    # other, so their offsets are divided by the derate that will be applied to them.
    if kind.startswith(("setup", "recovery")):
        offset, slew = late_output, clock["slew_min"]
    elif kind.startswith(("hold", "removal")):
        offset, slew = -early_output, clock["slew_max"]
    elif kind == "rising_edge" and early:
        offset, slew = -late_output / derates["early"], clock["slew_min"]
    elif kind == "rising_edge":
        offset, slew = -early_output / derates["late"], clock["slew_max"]
    else:
        raise SystemExit(f"no rule for a {kind} arc of {SOURCE}")

    out = []
    index = 0
    while index < len(group):
        line = group[index]
        table = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{", line)
        if table:
            end = index
            while group[end].strip() != "}":
                end += 1
            name = table.group(2)
            template = "scalar" if name == "scalar" else templates[name]
            out.extend(shift_table(group[index:end + 1], template, slew, offset))
            index = end + 1
            continue
        out.append(line.replace(f'related_pin : "{SOURCE}"', f'related_pin : "{OUTPUT}"'))
        index += 1
    return out


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit("unbalanced braces")


def main():
    model, clock_file, def_file, sdc_file, out_file = sys.argv[1:6]
    with open(model) as handle:
        lines = handle.readlines()
    clock = read_clock(clock_file)
    area = read_die(def_file)
    derates = read_derates(sdc_file)
    templates = read_templates(lines)

    out = []
    pin = None
    moved = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        pin_start = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if pin_start:
            pin = pin_start.group(1)
            if pin == SOURCE:
                index = block_end(lines, index) + 1
                continue
        if re.match(r"\s*timing\(\) \{", line):
            end = block_end(lines, index)
            group = lines[index:end + 1]
            if f'related_pin : "{SOURCE}"' in "".join(group):
                if pin != OUTPUT:
                    out.extend(shift_group(group, templates, clock, derates))
                    moved += 1
                index = end + 1
                continue
        if pin == OUTPUT and f'same_signal : "={SOURCE}"' in line:
            index += 1
            continue
        if line.startswith('  voltage_map("VDD_PLL"'):
            voltage = line.split(",")[1]
            out.append(f'  voltage_map("VDD",{voltage}')
            out.append('  voltage_map("VSS", 0.00);\n')
        if re.match(r"\s*area : ", line):
            line = f"    area : {area:.3f};\n"
        if line.strip() == 'pg_pin("VDD_PLL") {':
            for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
                out.append(f'    pg_pin("{supply}") {{\n')
                out.append(f"      pg_type : {kind};\n")
                out.append(f'      voltage_name : "{supply}";\n')
                out.append("    }\n")
        out.append(line)
        if line.startswith("/* generated-by"):
            out.append(f"/* Completed by flow/handoff/liberty.py. The core clock is created on {OUTPUT}, to which "
                       "the arcs of the PLL output are moved. VDD and VSS are added, and the area is the outline's. */\n")
        index += 1

    text = "".join(out)
    if moved == 0 or SOURCE in text or 'pg_pin("VDD")' not in text:
        raise SystemExit(f"{model}: {moved} arcs moved, or {SOURCE} or the supplies left wrong")
    with open(out_file, "w") as handle:
        handle.write(text)
    print(f"{out_file}: {moved} arcs moved to {OUTPUT}, area {area:.3f} um2")


main()
