import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ",\n    ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;"
    text, count = re.subn(pattern, r"\1wire\2" + name + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {name}")

sys.stdout.write(text)
