"""Compare the wiring of two DEF files of one design, layer by layer.

Usage: masks.py TECH_LEF BASE_DEF CHANGED_DEF

Every wire segment, patch and via of the NETS and SPECIALNETS sections is counted on its layer (a via
on its cut layer and on both metals), with its geometry alone, so that a renamed net changes no mask.
A layer whose shapes differ is a mask that changed. The placed cells are compared too: a metal-only
change keeps every cell and its place.
"""

import re
import sys
from collections import Counter


def lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            name = words[1]
            vias[name] = []
        elif words[0] == "LAYER" and name is not None:
            vias[name].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return vias


def def_sections(path):
    text = open(path).read()
    sections = {}
    for section in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
        if match is None and section != "VIAS":
            sys.exit("masks: no %s section in %s" % (section, path))
        sections[section] = match.group(1) if match else ""
    return sections


def def_vias(text):
    vias = {}
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            vias[words[1]] = list(layers[0])
        else:
            vias[words[1]] = re.findall(r"\+ RECT (\S+)", entry)
    return vias


def shapes(text, vias):
    counts = Counter()
    for entry in text.split(";"):
        for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", path)
            if not tokens:
                continue
            layer = tokens[0]
            width = ""
            position = 1
            if position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                width = tokens[position]
                position += 1
            last = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        ends = tuple(sorted([last, (x, y)]))
                        counts[(layer, "wire", width, ends)] += 1
                    last = (x, y)
                    position = close + 1
                elif token == "RECT":
                    close = tokens.index(")", position)
                    counts[(layer, "rect", last, tuple(tokens[position + 2:close]))] += 1
                    position = close + 1
                elif token in vias:
                    for via_layer in vias[token]:
                        counts[(via_layer, "via", token, last)] += 1
                    position += 1
                elif token == "+":
                    position += 2 if position + 1 < len(tokens) and tokens[position + 1] in ("SHAPE", "MASK", "STYLE") else 1
                else:
                    position += 1
    return counts


def components(text):
    placed = Counter()
    for entry in text.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            placed[tuple(words[1:3] + re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", entry))] += 1
    return placed


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    tech_vias = lef_vias(sys.argv[1])
    base = def_sections(sys.argv[2])
    changed = def_sections(sys.argv[3])
    vias = dict(tech_vias)
    vias.update(def_vias(base["VIAS"]))
    vias.update(def_vias(changed["VIAS"]))

    before = shapes(base["NETS"], vias) + shapes(base["SPECIALNETS"], vias)
    after = shapes(changed["NETS"], vias) + shapes(changed["SPECIALNETS"], vias)
    layers = sorted({key[0] for key in before} | {key[0] for key in after},
                    key=lambda name: (re.sub(r"\d+", "", name), int(re.sub(r"\D", "", name) or 0)))

    print("layer\tshapes_before\tshapes_after\tremoved\tadded\tmask")
    changed_layers = []
    for layer in layers:
        old = Counter({key: count for key, count in before.items() if key[0] == layer})
        new = Counter({key: count for key, count in after.items() if key[0] == layer})
        removed = sum((old - new).values())
        added = sum((new - old).values())
        state = "changed" if removed or added else "kept"
        if state == "changed":
            changed_layers.append(layer)
        print("%s\t%d\t%d\t%d\t%d\t%s" % (layer, sum(old.values()), sum(new.values()), removed, added, state))

    cells_before = components(base["COMPONENTS"])
    cells_after = components(changed["COMPONENTS"])
    moved = sum((cells_before - cells_after).values()) + sum((cells_after - cells_before).values())
    print("cells: %d before, %d after, %d placements differ" % (sum(cells_before.values()), sum(cells_after.values()), moved))
    print("masks changed: %s" % (" ".join(changed_layers) or "none"))
    if moved:
        sys.exit("masks: the cells or their places changed, so the change is not metal-only")


if __name__ == "__main__":
    main()
