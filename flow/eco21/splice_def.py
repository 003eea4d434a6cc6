#!/usr/bin/env python3
"""Splice the routed wires of the ECO's changed nets into the edited DEF."""
import argparse
import re
import sys


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    body = text[start:end]
    entries = {}
    for match in re.finditer(r"\n    - (\S+) .*?;(?=\n|$)", body, re.S):
        entries[match.group(1)] = match.group(0)
    count = int(re.match(r"\nNETS (\d+) ;", body).group(1))
    if count != len(entries):
        sys.exit(f"{path}: {len(entries)} nets read, the section says {count}")
    return start, end, body, entries


def pins(entry):
    return sorted(re.findall(r"\( (\S+ \S+) \)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    changed = open(args.changed).read().split()
    start, end, body, edited_nets = net_entries(edited, args.edited)
    routed_nets = net_entries(routed, args.routed)[3]

    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"net {name} missing from a DEF")
        if pins(edited_nets[name]) != pins(routed_nets[name]):
            sys.exit(f"net {name} has other pins in the routed DEF")
        if "ROUTED" in edited_nets[name]:
            sys.exit(f"net {name} still has wires in the edited DEF")
        body = body.replace(edited_nets[name], routed_nets[name], 1)
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (\w+)", routed_nets[name])))
        print(f"spliced {name}: {', '.join(layers) if layers else 'no wires'}")

    with open(args.out, "w") as out:
        out.write(edited[:start] + body + edited[end:])
    print(f"{len(changed)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
