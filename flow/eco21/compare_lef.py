#!/usr/bin/env python3
"""Compare the pins and obstructions of two LEF abstracts of one macro, in any order."""
import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    match = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no MACRO")
    body = match.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        pins[pin.group(1)] = shapes(pin.group(2))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    return {
        "name": match.group(1),
        "size": size.group(1) if size else None,
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found, layer = [], None
    attributes = sorted(re.findall(r"^\s*(DIRECTION|USE|SHAPE) (\S+) ;", text, re.M))
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith(("RECT", "POLYGON")):
            found.append((layer, " ".join(line.rstrip(" ;").split())))
    return attributes + sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    old, new = read_macro(args.reference), read_macro(args.candidate)

    differences = []
    for key in ("name", "size"):
        if old[key] != new[key]:
            differences.append(f"{key}: {old[key]} against {new[key]}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"] or name not in old["pins"]:
            differences.append(f"pin {name} only in {'the reference' if name in old['pins'] else 'the candidate'}")
        elif old["pins"][name] != new["pins"][name]:
            differences.append(f"pin {name}: its shapes or attributes differ")
    if old["obstructions"] != new["obstructions"]:
        differences.append(f"obstructions: {len(old['obstructions'])} shapes against {len(new['obstructions'])}")
    if not old["pins"] or not old["obstructions"]:
        differences.append("the reference has no pins or no obstructions")

    shape_count = sum(len(pin) for pin in old["pins"].values())
    for line in differences:
        print(line)
    if differences:
        print(f"compare-lef FAIL: {len(differences)} differences")
        sys.exit(1)
    print(f"compare-lef PASS: {len(old['pins'])} pins with {shape_count} shapes and attributes, "
          f"and {len(old['obstructions'])} obstruction shapes are equal")


if __name__ == "__main__":
    main()
