import json
import os
import re
import sys

# With the inputs of a gate timed one by one, the router's timer came within 0.13 ps of sign-off on the
# files of releases 1.0, 1.1 and 2.0. The 1 ps allows for the port delays, which the files round to
# 0.01 ps, and still finds a reference register whose arrival is a few picoseconds off.
TOLERANCE = 1.0
TIMED = re.compile(r"timed (\w+) (func|shift) (ss|tt|ff) setup (-?[0-9.]+) hold (-?[0-9.]+)")


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("checks", {}).get("slack", {}).get("figures")
    if not figures:
        return None, f"{path} holds no slack figures"
    return figures, None


def main():
    runs = {"rob_bank": sys.argv[1], "rob_top": sys.argv[2]}
    failures = []
    compared = []
    for log in sys.argv[3:]:
        if not os.path.isfile(log):
            failures.append(f"{log} is missing")
            continue
        with open(log) as handle:
            text = handle.read()
        timed = TIMED.findall(text)
        if "session failed" in text or len(timed) != 1:
            failures.append(f"no figures in {log}")
            continue
        level, mode, corner, setup, hold = timed[0]
        figures, problem = signoff_figures(runs[level])
        if problem:
            failures.append(problem)
            continue
        for check, value in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures or not isinstance(figures[key].get("value"), (int, float)):
                failures.append(f"{runs[level]} has no {key}")
                continue
            signed = figures[key]["value"] * 1000.0
            apart = float(value) - signed
            line = f"{level} {mode} {corner.upper()} {check} {float(value):.3f} ps, sign-off {signed:.3f} ps, {apart:+.3f} ps"
            print(line)
            compared.append((abs(apart), line))
            if abs(apart) > TOLERANCE:
                failures.append(f"{level} {mode} {corner.upper()} {check} is {apart:+.3f} ps from sign-off")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or not compared:
        print(f"CHECK FAILED: {len(failures)} findings, {len(compared)} figures compared")
        sys.exit(1)
    worst = max(compared)
    print(f"CHECK PASSED: {len(compared)} figures within {TOLERANCE:g} ps of sign-off, farthest {worst[1]}")


if __name__ == "__main__":
    main()
