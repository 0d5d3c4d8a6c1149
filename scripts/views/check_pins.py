# ------------------------------------------------------------------------------
# check_pins.py   Netlist ports against the abstract's pins
# ------------------------------------------------------------------------------

"""Run as: python3 scripts/views/check_pins.py --lef LEF --netlist NETLIST [--top NAME]

Exit status 0 when every item holds, 1 when one fails, 2 when a view cannot
be read.
"""

import re
import sys
from pathlib import Path

from readback import Unreadable, command_line, run

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from interfaces import EDGE_LAYERS, PORT_EDGES

TOP = "bilby_hpart"

# The clk_nb chains leave on the west edge with the pass-through, the others
# on the south edge
PORT_EDGES = [
    (r"scan_(in|out)\[(2[23])\]$", "west"),
    (r"scan_(in|out)\[\d+\]$", "south"),
] + PORT_EDGES
SUPPLIES = {"VDD": ("POWER", "M7"), "VSS": ("GROUND", "M7")}

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def listed(names, limit=4):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(path, top):
    """Outline and pins of one macro: {pin: {direction, use, shapes [(layer, box)]}}."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    lines = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    inside = False
    obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == top:
            break
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                obstruction = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and not obstruction:
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                pin["shapes"].append((layer, tuple(values)))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if size is None:
        raise Unreadable(f"{path} has no macro {top} with a SIZE")
    if not pins:
        raise Unreadable(f"{path}: macro {top} has no pins")
    shift = (-origin[0], -origin[1])
    for pin in pins.values():
        pin["shapes"] = [(layer, (box[0] - shift[0], box[1] - shift[1], box[2] - shift[0], box[3] - shift[1]))
                         for layer, box in pin["shapes"]]
    return size, pins


def read_netlist(path, top):
    """Ports of the top module: {name: (direction, set of bit indices or None)}."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if match is None:
        raise Unreadable(f"{path} has no module {top}")
    header = [name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   match.group(2)):
        kind, bus, left, right = declaration.group(1, 2, 3, 4)
        bits = set(range(min(int(left), int(right)), max(int(left), int(right)) + 1)) if bus else None
        for name in declaration.group(5).split(","):
            ports[name.strip().lstrip("\\")] = (DIRECTIONS[kind], bits)
    undeclared = [name for name in header if name not in ports]
    if undeclared:
        raise Unreadable(f"{path}: ports without a direction: {listed(undeclared)}")
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_ports(report, ports, pins):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Names, bit by bit
    lef_buses = {}
    for name in signal:
        base, bit = split_bit(name)
        lef_buses.setdefault(base, set()).add(bit)
    missing = [name for name in ports if name not in lef_buses]
    extra = [name for name in lef_buses if name not in ports]
    report.item("port names", not missing and not extra,
                f"{len(ports)} ports, each a pin of the abstract, and no other signal pin"
                if not (missing or extra)
                else "; ".join([f"no pin for {listed(missing)}"] * bool(missing)
                               + [f"pins that are no port: {listed(extra)}"] * bool(extra)))

    wrong_width = []
    wrong_direction = []
    for name, (direction, bits) in ports.items():
        if name not in lef_buses:
            continue
        found = lef_buses[name]
        wanted = bits if bits is not None else {None}
        if found != wanted:
            wrong_width.append(f"{name} ({len(wanted)} bits, {len(found)} pins)")
        for bit in found & wanted:
            pin_name = name if bit is None else f"{name}[{bit}]"
            if signal[pin_name]["direction"] != direction:
                wrong_direction.append(f"{pin_name} {signal[pin_name]['direction']} for {direction}")
    bits = sum(1 if bits is None else len(bits) for _, bits in ports.values())
    report.item("port widths", not wrong_width,
                f"{bits} bits in {len(ports)} ports, each bit a pin" if not wrong_width
                else f"width differs: {listed(wrong_width)}")
    report.item("port directions", not wrong_direction,
                "every pin as its port" if not wrong_direction else listed(wrong_direction))
    return signal


def edges_touched(box, size, tolerance=1e-4):
    x1, y1, x2, y2 = box
    width, height = size
    inside = x1 >= -tolerance and y1 >= -tolerance and x2 <= width + tolerance and y2 <= height + tolerance
    touched = [edge for edge, hit in (("west", x1 <= tolerance), ("east", x2 >= width - tolerance),
                                       ("south", y1 <= tolerance), ("north", y2 >= height - tolerance)) if hit]
    return inside, touched


def check_sides(report, signal, size):
    # Layers and edges of every shape: M5 only on the north and south edges,
    # M4 only on the west and east edges
    astray = []
    placed = {}
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            astray.append(f"{name} has no shape")
            continue
        edges = set()
        for layer, box in pin["shapes"]:
            inside, touched = edges_touched(box, size)
            allowed = [edge for edge, edge_layer in EDGE_LAYERS.items() if edge_layer == layer]
            if not inside or len(touched) != 1 or touched[0] not in allowed:
                astray.append(f"{name} on {layer} at {'/'.join(touched) or 'no edge'}"
                              f"{'' if inside else ', outside the outline'}")
                break
            edges.add(touched[0])
        else:
            placed[name] = edges
    report.item("pin layers", not astray,
                f"{len(placed)} pins, M5 on the north and south edges, M4 on the west and east edges"
                if not astray else f"{len(astray)} pins astray, such as {listed(astray, 3)}")

    # Each interface on its own edge
    wrong = []
    unknown = []
    counts = {}
    for name, edges in placed.items():
        wanted = next((edge for pattern, edge in PORT_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            unknown.append(name)
        elif edges != {wanted}:
            wrong.append(f"{name} at {'/'.join(sorted(edges))}, wanted {wanted}")
        else:
            counts[wanted] = counts.get(wanted, 0) + 1
    report.item("pin sides", not wrong and not unknown and not astray,
                ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGE_LAYERS)
                if not (wrong or unknown or astray)
                else "; ".join([f"{len(wrong)} pins on another edge, such as {listed(wrong, 3)}"] * bool(wrong)
                               + [f"no edge known for {listed(unknown)}"] * bool(unknown)
                               + [f"{len(astray)} pins not judged"] * bool(astray)))


def check_supplies(report, pins):
    wrong = []
    for name, (use, layer) in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            wrong.append(f"no {name}")
        elif pin["use"] != use:
            wrong.append(f"{name} is {pin['use']}")
        elif not pin["shapes"] or {shape_layer for shape_layer, _ in pin["shapes"]} != {layer}:
            wrong.append(f"{name} on {sorted({shape_layer for shape_layer, _ in pin['shapes']})}")
    counts = ", ".join(f"{name} {len(pins[name]['shapes'])}" for name in SUPPLIES if name in pins)
    report.item("supply pins", not wrong, f"feed shapes on M7: {counts}" if not wrong else "; ".join(wrong))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = command_line("Netlist ports against the abstract's pins", "--lef", "--netlist")
    parser.add_argument("--top", default=TOP)
    arguments = parser.parse_args()

    def check(report):
        size, pins = read_lef(Path(arguments.lef), arguments.top)
        ports = read_netlist(Path(arguments.netlist), arguments.top)
        signal = check_ports(report, ports, pins)
        check_sides(report, signal, size)
        check_supplies(report, pins)

    return run("check_pins", check, width=16)


if __name__ == "__main__":
    sys.exit(main())
