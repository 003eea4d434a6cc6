#!/usr/bin/env python3
"""The routed wires of the changed nets of a DEF, as ImageMagick draw lines in a picture's pixels."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("changed")
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels, the die's full width")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    scale = args.width / (die[2] - die[0])
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wanted = set(open(args.changed).read().split())
    lines = 0
    for entry in re.finditer(r"\n    - (\S+) (.*?);(?=\n|$)", nets, re.S):
        if entry.group(1) not in wanted:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry.group(2))[1:]:
            point, previous = None, None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                point = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                if previous is not None and previous != point:
                    x0, x1 = ((c - die[0]) * scale for c in (previous[0], point[0]))
                    y0, y1 = ((die[3] - c) * scale for c in (previous[1], point[1]))
                    print(f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
                    lines += 1
                previous = point
    if lines == 0:
        sys.exit("no wire of the changed nets")
    print(f"{lines} wire segments", file=sys.stderr)


if __name__ == "__main__":
    main()
