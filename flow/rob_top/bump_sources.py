import argparse
import re
import sys


def source_lines(csv_name):
    with open(csv_name) as csv_file:
        rows = csv_file.read().splitlines()
    if not rows or rows[0] != "net,layer,x,y":
        raise ValueError(f"{csv_name}: the first line is not net,layer,x,y")

    feeds = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split(",")
        if len(fields) != 4 or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", fields[0]) or not fields[1]:
            raise ValueError(f"{csv_name} line {number}: unreadable: {row}")
        net, layer, x, y = fields
        try:
            point = (layer, float(x), float(y))
        except ValueError:
            raise ValueError(f"{csv_name} line {number}: unreadable: {row}") from None
        feeds.setdefault(net, []).append(point)
    if not feeds:
        raise ValueError(f"{csv_name} holds no feed point")

    lines = []
    for net, points in feeds.items():
        items = ", ".join(f'["{layer}", {x!r}, {y!r}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    return lines


# sources lines of the [power] table by net
def config_lines(config_name):
    with open(config_name) as config_file:
        rows = config_file.read().splitlines()
    table = None
    lines = {}
    for row in rows:
        header = re.fullmatch(r"\s*\[\[?\s*([^\]]*?)\s*\]\]?\s*(#.*)?", row)
        if header:
            table = header.group(1)
            continue
        source = re.match(r"\s*sources\.([A-Za-z0-9_]+)\s*=", row)
        if source and table == "power":
            net = source.group(1)
            if net in lines:
                raise ValueError(f"{config_name}: sources.{net} is given twice")
            lines[net] = row
    return lines


def check(config_name, csv_name):
    expected = {line.split(" ", 1)[0][len("sources."):]: line for line in source_lines(csv_name)}
    found = config_lines(config_name)
    differences = 0
    for net, line in expected.items():
        if net not in found:
            print(f"sources.{net}: missing from {config_name}")
            differences += 1
        elif found[net] != line:
            print(f"sources.{net}: {config_name} differs from {csv_name}")
            print(f"  {config_name}: {found[net]}")
            print(f"  {csv_name}: {line}")
            differences += 1
    for net in found.keys() - expected.keys():
        print(f"sources.{net}: in {config_name}, but {csv_name} has no feed point of {net}")
        differences += 1
    if differences:
        print(f"bump sources: {differences} of the {len(expected)} nets differ")
        return 1
    print(f"bump sources: the {len(expected)} sources lines of {config_name} are those of {csv_name}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Feed points of the top's bumps as the sources lines of a sign-off configuration's [power] table.")
    parser.add_argument("--check", metavar="CONFIG", help="fail where the lines of CONFIG differ from those of BUMPS")
    parser.add_argument("bumps", metavar="BUMPS", help="net,layer,x,y of each feed point, as the floorplan writes it")
    arguments = parser.parse_args()
    try:
        if arguments.check:
            return check(arguments.check, arguments.bumps)
        print("\n".join(source_lines(arguments.bumps)))
        return 0
    except (OSError, ValueError) as error:
        print(f"bump sources: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
