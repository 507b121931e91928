"""Print the worst setup and hold path of sign-off runs and of flat timing as a table for a run record.

Usage: worst_paths.py LABEL=build/signoff/NAME/report.json ... LABEL=flat:TOP_BUILD ...

A sign-off run gives its slack items (setup/MODE/CORNER and hold/MODE/CORNER). Flat timing gives the
worst of the paths in each reports/flat_MODE_CORNER_{setup,hold}.rpt that make check-flat-timing wrote
in the top's build folder.
"""

import glob
import json
import re
import sys


def from_signoff(path):
    with open(path) as text:
        report = json.load(text)
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    found = {}
    for item in items:
        match = re.fullmatch(r"(setup|hold)/(\w+)/(\w+)", item["name"])
        if not match:
            continue
        text = re.fullmatch(r"(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)", item["text"])
        if not text:
            sys.exit(f"worst paths: unread slack item in {path}: {item['text']}")
        kind, mode, corner = match.groups()
        row = (float(text.group(1)) * 1000, text.group(2), text.group(3), mode, corner)
        if kind not in found or row[0] < found[kind][0]:
            found[kind] = row
    if set(found) != {"setup", "hold"}:
        sys.exit(f"worst paths: no setup or hold items in {path}")
    return found


def from_flat(folder):
    found = {}
    for kind in ("setup", "hold"):
        files = sorted(glob.glob(f"{folder}/reports/flat_*_{kind}.rpt"))
        if not files:
            sys.exit(f"worst paths: no flat {kind} reports in {folder}/reports")
        for path in files:
            mode, corner = re.search(r"flat_(\w+)_(ss|tt|ff)_", path).groups()
            with open(path) as text:
                content = text.read()
            paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack", content, re.M | re.S)
            if not paths or len(paths) != content.count("Startpoint:"):
                sys.exit(f"worst paths: unread path in {path}")
            for start, end, slack in paths:
                row = (float(slack), start, end, mode, corner.upper())
                if kind not in found or row[0] < found[kind][0]:
                    found[kind] = row
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - run", "     - check", "     - slack", "     - start", "     - end", "     - mode", "     - corner"]
    for argument in sys.argv[1:]:
        label, _, source = argument.partition("=")
        found = from_flat(source[5:]) if source.startswith("flat:") else from_signoff(source)
        for kind in ("setup", "hold"):
            slack, start, end, mode, corner = found[kind]
            lines += [f"   * - {label}", f"     - {kind}", f"     - {slack:+.1f} ps", f"     - ``{start}``",
                      f"     - ``{end}``", f"     - {mode}", f"     - {corner.upper()}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
