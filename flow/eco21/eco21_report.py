#!/usr/bin/env python3
"""What a metal-only ECO changed: spares used by group, nets changed with their layers, masks changed."""
import argparse
import re
import sys
from collections import defaultdict


def via_layers(tech_lef):
    vias = {}
    text = open(tech_lef).read()
    for match in re.finditer(r"^Via\s+(\S+).*?\n(.*?)^\s*END \1", text, re.S | re.M | re.I):
        vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
    return vias


def read_def(path, vias):
    text = open(path).read()
    for match in re.finditer(r"^\s+- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", text, re.M):
        vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in re.finditer(r"\n    - (\S+) (.*?);(?=\n|$)", text[start:end], re.S):
        head, _, wiring = entry.group(2).partition("+ ROUTED")
        shapes = defaultdict(list)
        layer = None
        for token in re.findall(r"(?:ROUTED|NEW) (\S+)|(\([^)]*\))|(\S+)", "ROUTED" + wiring if wiring else ""):
            if token[0]:
                layer = token[0]
                shapes[layer].append(("start",))
            elif token[1] and layer:
                shapes[layer].append(token[1])
            elif token[2] in vias:
                for via_layer in vias[token[2]]:
                    shapes[via_layer].append((token[2], len(shapes[layer])))
        nets[entry.group(1)] = {
            "pins": sorted(re.findall(r"\( (\S+ \S+) \)", head)),
            "wiring": wiring,
            "layers": set(shapes),
        }
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="the ECO'd DEF")
    parser.add_argument("--changed", required=True, help="the ECO's list of changed nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    vias = via_layers(args.tech_lef)
    start = read_def(args.start, dict(vias))
    final = read_def(args.final, dict(vias))
    listed = open(args.changed).read().split()
    if set(start) != set(final):
        sys.exit(f"{args.level}: the nets differ in name between the two DEFs")
    differing = sorted(name for name in start if start[name]["pins"] != final[name]["pins"]
                       or start[name]["wiring"] != final[name]["wiring"])
    unlisted = sorted(set(differing) - set(listed))
    if unlisted:
        sys.exit(f"{args.level}: nets changed beyond the ECO's list: {' '.join(unlisted[:10])}")

    spares = defaultdict(set)
    masks = set()
    print(f"{args.level}: nets changed: {len(differing)} of {len(start)} (the ECO lists {len(listed)})")
    print(f"  {'net':42} {'pins':>9} {'layers before':30} layers after")
    for name in listed:
        before, after = start[name], final[name]
        masks |= before["layers"] | after["layers"]
        for pin in set(before["pins"]) ^ set(after["pins"]):
            group = re.match(r"(\S*u_spares\w*/g_spare\\\[\d+\\\])\.(\w+)", pin)
            if group:
                spares[group.group(1).replace("\\", "")].add(group.group(2))
        print(f"  {name.replace(chr(92), ''):42} {len(before['pins']):>4} {len(after['pins']):>4} "
              f"{' '.join(sorted(before['layers'])) or '-':30} {' '.join(sorted(after['layers'])) or '-'}")
    for group, cells in sorted(spares.items()):
        kinds = sorted(cell for cell in cells if not cell.startswith("g_tie"))
        print(f"  spares used in {group}: {len(kinds)}, {' '.join(kinds)}")
    print(f"  masks changed: {' '.join(sorted(masks, key=lambda layer: (layer[0] == 'V', layer)))}")


if __name__ == "__main__":
    main()
