import os
import re
import sys
from collections import defaultdict

# One table is written for each edge that holds signal pins, in order from south to north or from west
# to east. Supply pins are left out, because the abstract gives them on their straps.
EDGES = ("west", "east", "north", "south")


def read_pins(path):
    pins = []
    section = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(number) / scale for number in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section and words[0] == "-":
                pin = {"name": words[1], "signal": "USE POWER" not in line and "USE GROUND" not in line}
                pins.append(pin)
            elif section and "+ LAYER" in line and "layer" not in pin:
                numbers = [float(number) / scale for number in re.findall(r"-?\d+", line.split("LAYER")[1])]
                pin["layer"] = words[2]
                pin["offset"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif section and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                if words[6] != "N":
                    raise SystemExit(f"{path}: pin {pin['name']} is turned {words[6]}")
                pin["x"] = float(words[3]) / scale + pin["offset"][0]
                pin["y"] = float(words[4]) / scale + pin["offset"][1]
    return die, pins


def edge_of(pin, die):
    gaps = {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }
    return min(gaps, key=gaps.get)


def main():
    def_file, design, out_dir = sys.argv[1:4]
    die, pins = read_pins(def_file)
    unplaced = [pin["name"] for pin in pins if "x" not in pin]
    if unplaced:
        raise SystemExit(f"{def_file}: pins without a place: {' '.join(unplaced[:10])}")

    edges = defaultdict(list)
    for pin in pins:
        if pin["signal"]:
            edges[edge_of(pin, die)].append(pin)

    os.makedirs(out_dir, exist_ok=True)
    for edge in EDGES:
        if not edges[edge]:
            continue
        along = "y" if edge in ("west", "east") else "x"
        ordered = sorted(edges[edge], key=lambda pin: (pin[along], pin["name"]))
        rows = [
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - pin",
            "     - layer",
            f"     - {along} (um)",
            "     - order",
        ]
        for order, pin in enumerate(ordered, 1):
            rows += [
                f"   * - ``{pin['name']}``",
                f"     - {pin['layer']}",
                f"     - {pin[along]:.3f}",
                f"     - {order}",
            ]
        title = f"{design}, {edge} edge"
        path = os.path.join(out_dir, f"{design}_{edge}.rst")
        with open(path, "w") as handle:
            handle.write("\n".join([title, "=" * len(title), "", *rows, ""]))
        layers = " ".join(sorted({pin["layer"] for pin in ordered}))
        print(f"{path}: {len(ordered)} pins on {layers}")


main()
