import re
import sys

# a view of the top whose setup arc of cpl_ready is 50 ps short
source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

pin = None
kind = None
shifted = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*timing_type : (\w+);", line)
    if match:
        kind = match.group(1)
    if pin == "cpl_ready" and kind == "setup_rising" and re.search(r'"[-0-9.,]+"', line):
        values = re.findall(r'"([^"]*)"', line)
        for row in values:
            moved = ",".join(f"{float(value) - 50:.2f}" for value in row.split(","))
            line = line.replace(f'"{row}"', f'"{moved}"', 1)
        lines[index] = line
        shifted += 1

if shifted == 0:
    raise SystemExit(f"{source}: no setup arc of cpl_ready")
with open(target, "w") as handle:
    handle.writelines(lines)
