#!/usr/bin/env python3
"""Spare cells of a placed level: count, mix, placement status, use and the largest distance to each kind."""
# Distances are taken along the axes, as a wire runs.

import argparse
import re
import sys
from pathlib import Path

KINDS = {
    "nand2": r"sg13g2_nand2_\d+",
    "nor2": r"sg13g2_nor2_\d+",
    "inv": r"sg13g2_inv_\d+",
    "buf": r"sg13g2_buf_2",
    "clock leaf": r"sg13g2_buf_4",
    "mux2": r"sg13g2_mux2_\d+",
    "a21o": r"sg13g2_a21o_\d+",
    "a21oi": r"sg13g2_a21oi_\d+",
    "flop": r"sg13g2_sdfrbpq_\d+",
}
TIES = r"sg13g2_tie(lo|hi)"
# signal pins of the spare kinds, by direction
OUTPUTS = {"X", "Y", "Q"}
INPUTS = {"A", "B", "A0", "A1", "A2", "B1", "S", "D", "SCD", "SCE", "CLK", "RESET_B"}
SPARE = re.compile(r"(u_spares\w*)[./]g_spare\\?\[(\d+)\\?\]")
# filler, taps and antenna cells are not logic that a fix would serve
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)|FILLER|TAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpareError(Exception):
    pass


def read_components(path):
    units = None
    cells = []
    nets = {}
    inside = False
    pending = ""
    net = None
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SpareError(f"{path}: {error}") from error
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif line.startswith("NETS"):
            net = ""
        elif line.startswith("END NETS"):
            if pending:
                raise SpareError(f"{path}: unread net: {pending.strip()[:80]}")
            net = None
        elif net is not None:
            # A net's pins come before its first option or its end, possibly over several lines. The
            # routing that follows is skipped.
            stripped = line.strip()
            if stripped.startswith("- "):
                if pending:
                    raise SpareError(f"{path}: unread net: {pending.strip()[:80]}")
                pending = stripped
            elif pending:
                pending += " " + stripped
            else:
                continue
            head = re.split(r"\s\+\s|\s\+$|;", pending + " ", maxsplit=1)
            if len(head) == 1:
                continue
            name = head[0].split()[1]
            nets[name] = CONNECTION.findall(head[0])
            pending = ""
        elif inside:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry, pending = pending, ""
            match = COMPONENT.match(entry)
            if match is None:
                if "UNPLACED" in entry:
                    name = entry.split()[1]
                    raise SpareError(f"{path}: {name} is not placed")
                raise SpareError(f"{path}: unread component: {entry.strip()[:80]}")
            name, master, status, x, y = match.groups()
            cells.append((name, master, status, int(x), int(y)))
    if units is None or not cells:
        raise SpareError(f"{path}: no units or no placed components")
    if not nets:
        raise SpareError(f"{path}: no nets")
    return units, cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", type=int, required=True, help="groups the plan gives the level")
    parser.add_argument("--max-distance", type=float, required=True, help="um, to a spare of each kind")
    parser.add_argument("--served-west-of", type=float, default=None,
                        help="um; logic cells west of this are served by another level's spares")
    args = parser.parse_args()

    try:
        units, cells, nets = read_components(args.def_file)
    except SpareError as error:
        print(f"check-spares {args.level}: {error}")
        print(f"FAIL {args.level}")
        return 1

    failures = []
    spares = {kind: [] for kind in KINDS}
    masters = {}
    spare_kinds = {}
    spare_groups = {}
    groups = set()
    ties = 0
    served = 0
    loose = []
    logic = []
    for name, master, status, x, y in cells:
        masters[name] = master
        spare = SPARE.search(name)
        if spare is None:
            if not NOT_LOGIC.search(master) and not NOT_LOGIC.search(name) and not master.startswith("RM_") \
                    and master != "track_channel":
                if args.served_west_of is not None and x < args.served_west_of * units:
                    served += 1
                else:
                    logic.append((x, y))
            continue
        groups.add((name[:spare.start()] + spare.group(1), spare.group(2)))
        if status != "FIXED":
            loose.append(name)
        if re.fullmatch(TIES, master):
            ties += 1
            continue
        for kind, pattern in KINDS.items():
            if re.fullmatch(pattern, master):
                spares[kind].append((name, x, y))
                spare_kinds[name] = kind
                spare_groups[name] = name[:spare.end()].replace("\\", "")
                break
        else:
            failures.append(f"{name}: {master} is no planned spare kind")

    # A spare is used when an input is on a net that no tie cell drives, or when its output has a load.
    spare_pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spare_kinds:
                spare_pins.setdefault(instance, []).append((pin, net))
    used = set()
    for name, pins in spare_pins.items():
        for pin, net in pins:
            others = [connection for connection in nets[net] if connection != (name, pin)]
            if pin in OUTPUTS:
                if others:
                    used.add(name)
            elif pin in INPUTS:
                if not any(re.fullmatch(TIES, masters.get(instance, "")) for instance, _ in others):
                    used.add(name)
            else:
                failures.append(f"{name}: pin {pin} of {masters[name]} is not read")

    count = sum(len(places) for places in spares.values())
    if count == 0:
        failures.append("no spare cells")
    if len(groups) != args.groups:
        failures.append(f"{len(groups)} groups, planned {args.groups}")
    if loose:
        failures.append(f"{len(loose)} spare cells not fixed, e.g. {loose[0]}")
    total = len(logic) + served + count
    share = 100.0 * count / max(1, total)
    print(f"{args.level}: {count} spare cells and {ties} ties in {len(groups)} groups, {share:.2f}% of {total} logic cells")
    if served:
        print(f"  {served} logic cells west of {args.served_west_of} um left out of the distances")

    used_groups = {}
    for name in used:
        kinds = used_groups.setdefault(spare_groups[name], {})
        kinds[spare_kinds[name]] = kinds.get(spare_kinds[name], 0) + 1
    listed = "; ".join(f"{group}: " + ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds)
                       for group, kinds in sorted(used_groups.items()))
    plural = "" if len(used_groups) == 1 else "s"
    within = f" in {len(used_groups)} group{plural} ({listed})" if used else ""
    print(f"{args.level}: {len(used)} spare cells used{within}, {count - len(used)} left")

    # The distances are to every spare as placed, and to the spares left, which a later change can use.
    for kind, places in spares.items():
        if len(places) < len(groups):
            failures.append(f"{kind}: {len(places)} cells for {len(groups)} groups")
        if not places:
            continue
        left = [(x, y) for name, x, y in places if name not in used]
        farthest = 0.0
        farthest_left = 0.0
        for x, y in logic:
            farthest = max(farthest, min(abs(x - sx) + abs(y - sy) for _, sx, sy in places))
            if left:
                farthest_left = max(farthest_left, min(abs(x - sx) + abs(y - sy) for sx, sy in left))
        distance = farthest / units
        distance_left = farthest_left / units if left else float("inf")
        verdict = "ok" if distance <= args.max_distance else "FAIL"
        if verdict != "ok":
            failures.append(f"{kind}: a logic cell lies {distance:.0f} um from the nearest spare")
        print(f"  {kind:10s} {len(places):4d} cells, {len(left):4d} left, largest distance {distance:6.1f} um {verdict}, "
              f"to one left {distance_left:6.1f} um")

    for failure in failures:
        print(f"  {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
