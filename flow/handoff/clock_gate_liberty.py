import gzip
import re
import sys

# Copy of one of the kit's sequential libraries without the when condition "(ENA) + (!ENA * SE)" on the
# CLK to GCLK fall arc of each clock gate, which is how sign-off reads them.
CONDITION = re.compile(r'\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')
FALL_ARC = re.compile(r"\s*timing_type : combinational_fall;\s*")


def main():
    source, target = sys.argv[1:]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.readlines()

    removed = 0
    previous = ""
    kept = []
    for line in lines:
        if CONDITION.fullmatch(line) and FALL_ARC.fullmatch(previous):
            removed += 1
            kept.append("\n")
        else:
            kept.append(line)
        if line.strip():
            previous = line
    if not removed:
        raise SystemExit(f"clock_gate_liberty.py: {source} has no clock gate fall arc with the condition")

    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"{target}: {removed} conditions taken out")


if __name__ == "__main__":
    main()
