import re
import sys
from collections import defaultdict

# The abstract gives VDD and VSS every shape of their grid down to the M1 rails, and VDD_PLL and VSS_PLL
# only the ends of their straps at the south edge. Each supply pin becomes its straps on the layer that
# the bumps land on, and the layer blockages of the DEF, which make the PLL keep-out, become obstructions.
SUPPLIES = ("VDD", "VSS", "VDD_PLL", "VSS_PLL")


def read_def(path, layer):
    scale = None
    section = None
    net = None
    straps = defaultdict(list)
    keepout = defaultdict(list)
    pins = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("SPECIALNETS", "BLOCKAGES", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                numbers = [float(number) / scale for number in re.findall(r"-?\d+", line.split("RECT")[1])]
                keepout[words[2]].append(numbers)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(rf"\b{layer} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net in SUPPLIES:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = float(width) / 2
                    x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    straps[net].append([value / scale for value in box])
    return straps, keepout, pins


def rect(values):
    return "        RECT " + " ".join(f"{value:.3f}" for value in values) + " ;\n"


def main():
    abstract, def_file, layer, out_file = sys.argv[1:5]
    straps, keepout, def_pins = read_def(def_file, layer)
    missing = [net for net in SUPPLIES if not straps[net]]
    if missing:
        raise SystemExit(f"{def_file}: no {layer} straps of {' '.join(missing)}")
    if not keepout:
        raise SystemExit(f"{def_file}: no layer blockages for the PLL keep-out")

    with open(abstract) as handle:
        lines = handle.readlines()
    out = []
    lef_pins = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        start = re.match(r"  PIN (\S+)", line)
        if start:
            lef_pins.add(start.group(1))
        if start and start.group(1) in SUPPLIES:
            net = start.group(1)
            end = index
            while lines[end].strip() != f"END {net}":
                end += 1
            block = lines[index:end + 1]
            out.append(line)
            out.extend(entry for entry in block if re.match(r"\s*(DIRECTION|USE|SHAPE) ", entry))
            out.append("    PORT\n")
            out.append(f"      LAYER {layer} ;\n")
            out.extend(rect(box) for box in straps[net])
            out.append("    END\n")
            out.append(f"  END {net}\n")
            index = end + 1
            continue
        if line.strip() == "OBS":
            out.append(line)
            out.append("    # PLL keep-out\n")
            for name in sorted(keepout, key=lambda name: int(name[1:])):
                out.append(f"    LAYER {name} ;\n")
                out.extend(rect(box).replace("        RECT", "     RECT") for box in keepout[name])
            index += 1
            continue
        out.append(line)
        index += 1

    # vias that only the dropped grid shapes used
    kept = []
    via = None
    for line in out:
        start = re.match(r"VIA (\S+)", line)
        if start:
            via = start.group(1)
        if via is None:
            kept.append(line)
        elif line.strip() == f"END {via}":
            via = None
    used = set(re.findall(r"\bVIA [-0-9. ]+ (\S+) ;", "".join(kept)))
    if used:
        raise SystemExit(f"{abstract}: shapes still use the vias {' '.join(sorted(used))}")
    out = kept

    lost = sorted(def_pins - lef_pins)
    if lost or not all(net in lef_pins for net in SUPPLIES):
        raise SystemExit(f"{abstract}: pins of the DEF missing: {' '.join(lost[:10]) or 'supplies'}")
    text = re.sub(r"\n{3,}", "\n\n", "".join(out))
    with open(out_file, "w") as handle:
        handle.write("# Completed by flow/handoff/abstract_lef.py with the supply pins on their straps and the PLL keep-out.\n")
        handle.write(text)
    counts = ", ".join(f"{net} {len(straps[net])}" for net in SUPPLIES)
    layers = " ".join(sorted(keepout, key=lambda name: int(name[1:])))
    print(f"{out_file}: {len(lef_pins)} pins, {layer} straps {counts}; keep-out on {layers}")


main()
