import hashlib
import os
import re
import subprocess
import sys

# path pattern, kind, corner or mode, note
FILES = [
    (r"rob_pll/rob_pll\.lef", "abstract LEF", "", "data-sheet estimate"),
    (r"rob_pll/rob_pll_(ss|tt|ff)\.lib", "Liberty", r"\1", "data-sheet estimate"),
    (r"rob_pll/rob_pll_model\.v", "behavioral model", "", "data-sheet estimate"),
    (r"rob_top/rob_top\.gds", "GDS", "", "with the banks' and the kit's cells, and empty SRAM and PLL cells"),
    (r"rob_bank/rob_bank\.gds", "GDS", "", "with the kit's cells, and empty SRAM cells"),
    (r"rob_\w+/rob_\w+\.def", "DEF", "", "final layout of the level, as its flow wrote it"),
    (r"rob_top/rob_top\.lef", "abstract LEF", "", "supply pins and PLL keep-out added by flow/handoff/abstract_lef.py"),
    (r"rob_bank/rob_bank\.lef", "abstract LEF", "", "as the bank's flow wrote it"),
    (r"rob_top/rob_top_(ss|tt|ff)\.lib", "Liberty", r"\1",
     "func mode, arcs of core_clk relate to core_clk_out (flow/handoff/liberty.py)"),
    (r"rob_bank/rob_bank_(ss|tt|ff)\.lib", "Liberty", r"\1", "func mode, as the bank's flow wrote it"),
    (r"rob_\w+/rob_\w+\.logic\.v", "netlist without fill, tap and decap cells", "", ""),
    (r"rob_\w+/rob_\w+\.v", "netlist", "", ""),
    (r"rob_\w+/rob_\w+\.spef", "SPEF", "ss tt ff",
     "extracted from the final DEF as sign-off extracts it (flow/handoff/parasitics.tcl); the kit's rules hold one model"),
    (r"rob_\w+/rob_\w+\.(func|shift)\.(ss|tt|ff)\.sdc", "SDC", r"\1 \2",
     "standalone, port delays as numbers for this corner (flow/handoff/constraints.py)"),
    (r"pins/rob_\w+_(west|east|north|south)\.rst", "pin order", r"\1 edge", ""),
    (r"islands/rob_\w+\.rst", "spare islands", "", "centres and boxes from the final DEF (flow/spares/islands.py)"),
    (r"islands/revision_bits\.rst", "revision bits", "", "places of the tie pairs from the final DEF (flow/spares/islands.py)"),
    (r"moved/rob_\w+\.rst", "moved pins", "", "against release 1.1 (flow/handoff/pins_moved.py)"),
    (r"metal/used_spares\.rst", "used spares", "", "the metal stage's record of each level (flow/handoff/metal_tables.py)"),
    (r"metal/masks\.rst", "changed masks", "", "layers against the base layouts (flow/handoff/metal_tables.py)"),
    (r"bumps/rob_top\.rst", "bump table", "", "feed points of the floorplan's bumps (flow/handoff/bumps.py)"),
]


def describe(path):
    for pattern, kind, corner, note in FILES:
        match = re.fullmatch(pattern, path)
        if match:
            return kind, match.expand(corner), note
    raise SystemExit(f"no manifest entry for {path}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    root = sys.argv[1]
    release = os.environ.get("HANDOFF_RELEASE")
    if not release:
        raise SystemExit("HANDOFF_RELEASE names no release")
    product = os.environ.get("HANDOFF_PRODUCT")
    if product:
        release = f"{release} ({product})"
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    if status.strip():
        commit += " dirty"

    rows = []
    for folder, names, files in os.walk(root):
        names[:] = sorted(name for name in names if folder != root or name not in ("work", "logs", "stamps"))
        for name in sorted(files):
            path = os.path.relpath(os.path.join(folder, name), root)
            if path == "MANIFEST":
                continue
            level = path.split("/")[0]
            if level == "pins":
                level = re.match(r"pins/(rob_[a-z]+)_", path).group(1)
            elif level == "islands":
                level = "rob_bank" if path == "islands/rob_bank.rst" else "rob_top"
            elif level == "moved":
                level = os.path.splitext(os.path.basename(path))[0]
            elif level == "metal":
                level = "rob_bank rob_top"
            elif level == "bumps":
                level = "rob_top"
            kind, corner, note = describe(path)
            rows.append((path, level, kind, corner, digest(os.path.join(root, path)), release, commit, note))
    if not rows:
        raise SystemExit(f"{root}: nothing to list")

    print("\t".join(("file", "level", "kind", "corner or mode", "sha256", "release", "commit", "note")))
    for row in sorted(rows):
        print("\t".join(row))


main()
