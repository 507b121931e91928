"""SRAM port cycles, SRAM power and power split of a bank's sign-off run over its power window.

Reads report.json and activity/activity.tcl of the run folders given and prints, for each run, the
power figures, each SRAM's Liberty power (without the charge that the
configuration adds) and the clocked cycles of each SRAM port per record. A port's rising edges in the
window are half its clock pin's transitions. The records are the cycles in which req_valid and
req_ready are both high, which the activity gives exactly only where one of them is constant, so any
other run stops with an error.
"""
import json
import re
import sys

PERIOD_NS = 1.25
SPLIT = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
         "leakage_power_mw", "internal_power_mw", "switching_power_mw"]


def activity(path):
    table = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line.strip())
            if not found:
                raise SystemExit(f"{path}: line not understood: {line.strip()[:80]}")
            table[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return table


def run(folder):
    report = json.load(open(f"{folder}/report.json"))
    figures = report["checks"]["power"]["figures"]
    window_ns = figures["workload_ns"]["value"]
    table = activity(f"{folder}/activity/activity.tcl")
    cycles = window_ns / PERIOD_NS
    valid_rate, valid_duty = table["req_valid"]
    ready_rate, ready_duty = table["req_ready"]
    if valid_rate > 0 and ready_rate > 0:
        raise SystemExit(f"{folder}: req_valid and req_ready both toggle, so the records are not known")
    records = cycles * valid_duty * ready_duty
    if records <= 0:
        raise SystemExit(f"{folder}: no records in the window")
    print(f"run {folder}")
    print(f"window {window_ns:.1f} ns, {cycles:.0f} cycles, {records:.0f} records")
    for name in SPLIT:
        print(f"{name} {figures[name]['value']:.3f}")
    drops = report["checks"]["ir"]["items"]
    for item in drops:
        print(f"{item['name']} {item['text']}")
    liberty = {}
    with open(f"{folder}/power/instances.tsv") as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0].endswith(".u_macro"):
                liberty[fields[0][:-len(".u_macro")]] = float(fields[5]) * 1e3
    total = 0.0
    print("sram read_cycles write_cycles reads_per_record writes_per_record liberty_mw")
    srams = sorted(key[:-len(".u_macro.rclk")] for key in table if key.endswith(".u_macro.rclk"))
    if not srams:
        raise SystemExit(f"{folder}: no SRAM clock pins in the activity")
    for sram in srams:
        edges = []
        for pin in ("rclk", "wclk"):
            key = f"{sram}.u_macro.{pin}"
            if key not in table:
                raise SystemExit(f"{folder}: no activity for {key}")
            edges.append(table[key][0] * window_ns * 1e-9 / 2)
        total += (edges[0] + edges[1]) / records
        if sram not in liberty:
            raise SystemExit(f"{folder}: no power for {sram}.u_macro")
        print(f"{sram} {edges[0]:.0f} {edges[1]:.0f} {edges[0] / records:.3f} {edges[1] / records:.3f} "
              f"{liberty[sram]:.3f}")
    print(f"port cycles per record {total:.3f}")


for folder in sys.argv[1:]:
    run(folder)
