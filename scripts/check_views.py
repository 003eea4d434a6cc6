"""Checks of the hand-off views: port timing through the Liberty against the netlist, and the LEF
abstract's pins and obstructions against the floorplan."""

import argparse
import re
import sys

FIGURES = [
    ("in2reg_setup", "input to register, setup slack"),
    ("in2reg_hold", "input to register, hold slack"),
    ("reg2out_setup", "register to output, setup slack"),
    ("reg2out_hold", "register to output, hold slack"),
    ("clock_to_output_max", "clock to output, latest"),
    ("clock_to_output_min", "clock to output, earliest"),
]
COUNTS = ["timed_inputs", "timed_outputs", "excepted_outputs"]

# Pins by edge as the floorplan places them: bus patterns, then the edge. West and east pins are
# on Metal3, north and south pins on Metal2, and the supply pins on TopMetal2 at the top and on
# Metal5 in the partition. Signals route on Metal1 to Metal5 in both levels.
PLAN = {
    "yachats_tr": {
        "edges": [
            (r"smp_data|smp_valid", "west"),
            (r"soft_data|soft_valid|rt_data|rt_valid|prior_data|prior_valid|prior_ready", "east"),
            (r"ring_in_data|ring_in_frame|ring_out_data|ring_out_frame|rclk|rrst_n", "north"),
            (r"sclk|dclk|tclk|srst_n|drst_n|scan_mode|scan_en|scan_in|scan_out", "south"),
        ],
        "supply_layers": {"TopMetal2"},
        "covered_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
    },
    "track_channel": {
        "edges": [
            (r"smp_data|smp_valid", "west"),
            (r"clk|rst_n|cfg_write|cfg_addr|cfg_wdata|scan_en|scan_in|scan_out|soft_data|soft_valid"
             r"|buf_data|buf_valid|sts_rdata|lp_integ|lp_phase|lp_symbol", "east"),
        ],
        "supply_layers": {"Metal5"},
        "covered_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    },
}
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL: {error}")
    for line in lines:
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise SystemExit(f"FAIL: {path}: unparsed line: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    for name in COUNTS + [name for name, _ in FIGURES]:
        if name not in figures:
            raise SystemExit(f"FAIL: {path}: no {name}")
    return figures


def compare(arguments):
    liberty = read_figures(arguments.liberty)
    netlist = read_figures(arguments.netlist)
    failed = False
    print(f"{arguments.level} {arguments.corner}")
    print(f"  {'figure':34} {'Liberty':>9} {'netlist':>9} {'diff':>8} {'limit':>7}")
    for name in COUNTS:
        if liberty[name] != netlist[name]:
            print(f"  {name}: {liberty[name]:.0f} through the Liberty, {netlist[name]:.0f} through the netlist  MISMATCH")
            failed = True
    for name, label in FIGURES:
        difference = liberty[name] - netlist[name]
        limit = max(arguments.share * abs(netlist[name]), arguments.least)
        verdict = "ok" if abs(difference) <= limit else "MISMATCH"
        failed |= verdict != "ok"
        print(f"  {label:34} {liberty[name]:9.3f} {netlist[name]:9.3f} {difference:8.3f} {limit:7.3f}  {verdict}")
    print(f"  {'FAIL' if failed else 'PASS'}: {arguments.level} {arguments.corner}")
    return 1 if failed else 0


def lef_blocks(text, keyword):
    """Bodies of the blocks that start with KEYWORD NAME and end with END NAME."""
    return re.findall(rf"^\s*{keyword} (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S)


def rectangles(body):
    """(layer, x1, y1, x2, y2) of each RECT in a PORT or OBS body."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise SystemExit(f"FAIL: unparsed LEF line: {line.strip()!r}")
            found.append((layer, *map(float, words[1:5])))
        elif words[0] in ("POLYGON", "PATH"):
            raise SystemExit(f"FAIL: LEF shape not handled: {line.strip()!r}")
    return found


def covered(boxes, width, height):
    """Whether the union of boxes covers the die, on a grid made of their own edges."""
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2])]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3])]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right <= 0 or left >= width or top <= 0 or bottom >= height:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def netlist_ports(path):
    ports = set()
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            _, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add(f"{name}[{bit}]")
        elif re.match(r"\s*(wire|endmodule)\b", line):
            break
    if not ports:
        raise SystemExit(f"FAIL: no ports in {path}")
    return ports


def check_lef(arguments):
    plan = PLAN[arguments.level]
    try:
        text = open(arguments.lef).read()
    except OSError as error:
        raise SystemExit(f"FAIL: {error}")
    macros = lef_blocks(text, "MACRO")
    if len(macros) != 1 or macros[0][0] != arguments.level:
        raise SystemExit(f"FAIL: {arguments.lef}: expected one macro {arguments.level}")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
    if not size:
        raise SystemExit(f"FAIL: {arguments.lef}: no SIZE")
    width, height = map(float, size.groups())
    problems = []
    tolerance = 0.005

    # signal pins: each on its planned edge and layer, the set equal to the netlist's ports
    pins = {}
    supplies = {}
    for name, pin_body in lef_blocks(body, "PIN"):
        use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
        shapes = rectangles(pin_body)
        if not shapes:
            problems.append(f"pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), shapes)
        else:
            pins[name] = shapes
    missing = netlist_ports(arguments.netlist) - set(pins)
    extra = set(pins) - netlist_ports(arguments.netlist)
    for name in sorted(missing):
        problems.append(f"port {name} has no pin in the LEF")
    for name in sorted(extra):
        problems.append(f"pin {name} is no port of the netlist")
    sides = {"west": 0, "east": 0, "north": 0, "south": 0}
    for name, shapes in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        edges = [edge for pattern, edge in plan["edges"] if re.fullmatch(pattern, base)]
        if len(edges) != 1:
            problems.append(f"pin {name} has no planned edge")
            continue
        edge = edges[0]
        sides[edge] += 1
        for layer, x1, y1, x2, y2 in shapes:
            touches = {"west": x1 <= tolerance, "east": x2 >= width - tolerance,
                       "south": y1 <= tolerance, "north": y2 >= height - tolerance}[edge]
            if not touches:
                problems.append(f"pin {name} at ({x1}, {y1}) is not on the {edge} edge")
            if layer != EDGE_LAYERS[edge]:
                problems.append(f"pin {name} is on {layer}, not {EDGE_LAYERS[edge]}")

    # supply pins
    kinds = {kind for kind, _ in supplies.values()}
    if kinds != {"POWER", "GROUND"}:
        problems.append(f"supply pins of kinds {sorted(kinds)}, not power and ground")
    for name, (kind, shapes) in sorted(supplies.items()):
        layers = {shape[0] for shape in shapes}
        if not layers <= plan["supply_layers"]:
            problems.append(f"supply pin {name} on {sorted(layers)}, not {sorted(plan['supply_layers'])}")

    # obstructions over the whole die on every routing layer
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    boxes = rectangles(obstructions.group(1)) if obstructions else []
    for layer in plan["covered_layers"]:
        on_layer = [shape[1:] for shape in boxes if shape[0] == layer]
        if not on_layer:
            problems.append(f"no obstruction on {layer}")
        elif not covered(on_layer, width, height):
            problems.append(f"obstructions on {layer} leave part of the die open")

    print(f"{arguments.level} LEF: {width} by {height} um, {len(pins)} signal pins "
          f"(west {sides['west']}, east {sides['east']}, north {sides['north']}, south {sides['south']}), "
          f"supply pins {', '.join(sorted(supplies))}, obstructions on "
          f"{', '.join(sorted({shape[0] for shape in boxes}))}")
    for problem in problems:
        print(f"  {problem}")
    print(f"  {'FAIL' if problems else 'PASS'}: {arguments.level} LEF")
    return 1 if problems else 0


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
comparison = commands.add_parser("compare", help="port timing through the Liberty against the netlist")
comparison.add_argument("--level", required=True)
comparison.add_argument("--corner", required=True)
comparison.add_argument("--share", type=float, default=0.02, help="allowed difference, share of the figure")
comparison.add_argument("--least", type=float, default=0.020, help="allowed difference at least, ns")
comparison.add_argument("liberty")
comparison.add_argument("netlist")
abstract = commands.add_parser("lef", help="pins and obstructions of a LEF abstract against the floorplan")
abstract.add_argument("--level", required=True, choices=sorted(PLAN))
abstract.add_argument("lef")
abstract.add_argument("netlist")
arguments = parser.parse_args()
sys.exit(compare(arguments) if arguments.command == "compare" else check_lef(arguments))
