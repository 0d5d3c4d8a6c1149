# ------------------------------------------------------------------------------
# picture.py   Layout, unit and congestion pictures as PNG
# ------------------------------------------------------------------------------

import argparse
import bisect
import collections
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy
import odb
import openroad

parser = argparse.ArgumentParser(prog="picture.py")
parser.add_argument("source", help="stage database (.odb)")
parser.add_argument("target", help="picture to write (.png)")
parser.add_argument("size", nargs="?", type=int, default=800, help="die height or width in px")
parser.add_argument("--mode", choices=("layout", "units", "congestion"), default="layout",
                    help="layout (default), cells by unit, or global-route usage per gcell")
arguments = parser.parse_args()
source, target, size, mode = arguments.source, arguments.target, arguments.size, arguments.mode

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()

scale = size / max(die.dx(), die.dy())
width = max(1, round(die.dx() * scale))
height = max(1, round(die.dy() * scale))

# ------------------------------------------------------------------------------
# Colours and canvas
# ------------------------------------------------------------------------------

COLOURS = {
    "row":    ((0.92, 0.92, 0.92), 1.0),
    "cell":   ((0.55, 0.60, 0.70), 0.9),
    "flop":   ((0.20, 0.35, 0.75), 0.9),
    "tap":    ((0.35, 0.35, 0.35), 0.9),
    "macro":  ((0.85, 0.55, 0.45), 1.0),
    "edge":   ((0.45, 0.20, 0.15), 1.0),
    "M5":     ((0.20, 0.65, 0.30), 0.35),
    "M6":     ((0.95, 0.60, 0.10), 0.35),
    "M7":     ((0.55, 0.25, 0.70), 0.45),
    "pin":    ((0.85, 0.10, 0.10), 1.0),
    "text":   ((0.10, 0.10, 0.10), 1.0),
}

# Units in data-flow order, keyed by the first part of the flat instance name
UNITS = [
    ("ingress",          ("u_ingress",),                   (0.12, 0.47, 0.71)),
    ("hash stage",       ("u_hash_stage",),                (0.62, 0.76, 0.91)),
    ("hash lanes",       ("g_lane",),                      (0.09, 0.75, 0.81)),
    ("tag assigner",     ("u_tag_assigner",),              (1.00, 0.50, 0.05)),
    ("write crossbar",   ("u_write_crossbar",),            (0.84, 0.15, 0.16)),
    ("slot banks",       ("g_bank",),                      (0.55, 0.34, 0.29)),
    ("slot bitmap",      ("u_slot_bitmap",),               (0.17, 0.63, 0.17)),
    ("commit",           ("u_commit",),                    (0.65, 0.88, 0.45)),
    ("egress scheduler", ("u_egress_scheduler",),          (0.58, 0.40, 0.74)),
    ("egress port",      ("u_egress_port",),               (0.93, 0.45, 0.78)),
    ("config registers", ("u_config_registers",),          (0.74, 0.74, 0.13)),
    ("pass-through",     ("u_pass_through",),              (1.00, 0.82, 0.40)),
    ("reset syncs",      ("u_core_reset_sync", "u_cfg_reset_sync", "u_nb_reset_sync"),
                                                           (0.00, 0.00, 0.00)),
    ("other",            (),                               (0.72, 0.72, 0.72)),
]

PORT_GROUPS = [
    ("s_axis",             (0.00, 0.20, 0.60)),
    ("m_axis",             (0.65, 0.00, 0.10)),
    ("s_axil",             (0.45, 0.45, 0.00)),
    ("nb_in",              (0.00, 0.45, 0.40)),
    ("nb_out",             (0.40, 0.10, 0.55)),
    ("clock reset scan",   (0.00, 0.00, 0.00)),
]

for name, prefixes, colour in UNITS:
    COLOURS[name] = (colour, 1.0)
for name, colour in PORT_GROUPS:
    COLOURS["port " + name] = (colour, 1.0)

# Unit and congestion pictures leave a margin for pin marks and a legend strip
# on the right, both sized in text units
text_scale = max(1, round(size / 400))
margin = 0 if mode == "layout" else 5 * text_scale
legend_width = 0 if mode == "layout" else 118 * text_scale
canvas = numpy.ones((height + 2 * margin, width + 2 * margin + legend_width, 3))


def paint(top, bottom, left, right, colour, alpha=1.0):
    area = canvas[max(top, 0):min(bottom, canvas.shape[0]), max(left, 0):min(right, canvas.shape[1])]
    area *= 1.0 - alpha
    area += numpy.array(colour) * alpha


def fill(x_low, y_low, x_high, y_high, kind, least=1):
    left = int((x_low - die.xMin()) * scale)
    right = max(left + least, int((x_high - die.xMin()) * scale))
    top = height - max(int((y_high - die.yMin()) * scale), int((y_low - die.yMin()) * scale) + least)
    bottom = height - int((y_low - die.yMin()) * scale)
    top, bottom = max(top, 0), min(bottom, height)
    left, right = max(left, 0), min(right, width)
    paint(top + margin, bottom + margin, left + margin, right + margin, *COLOURS[kind])


def outline(box, kind):
    line = 1.0 / scale
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + line, kind)
    fill(box.xMin(), box.yMax() - line, box.xMax(), box.yMax(), kind)
    fill(box.xMin(), box.yMin(), box.xMin() + line, box.yMax(), kind)
    fill(box.xMax() - line, box.yMin(), box.xMax(), box.yMax(), kind)


def macros():
    return [inst for inst in block.getInsts() if inst.isPlaced() and inst.getMaster().isBlock()]


# ------------------------------------------------------------------------------
# Legend text
# ------------------------------------------------------------------------------

# 5 x 7 glyphs, one hex byte per row with bit 4 on the left
GLYPHS = {
    " ": "00000000000000", "-": "0000001F000000", "_": "0000000000001F", ".": "00000000000C0C",
    ":": "000C0C000C0C00", "/": "00010204081000", "%": "18190204081303", "(": "02040808080402",
    ")": "08040202020408", "=": "00001F001F0000", "<": "02040810080402", ">": "08040201020408",
    ",": "000000000C0408", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C", "H": "1111111F111111",
    "M": "111B1515111111", "V": "11111111110A04", "a": "00000E010F110F", "b": "1010161911111E",
    "c": "00000E1010110E", "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808",
    "g": "000F11110F010E", "h": "10101619111111", "i": "04000C0404040E", "j": "0200060202120C",
    "k": "10101214181412", "l": "0C04040404040E", "m": "00001A15151111", "n": "00001619111111",
    "o": "00000E1111110E", "p": "00001E111E1010", "q": "00000D130F0101", "r": "00001619101010",
    "s": "00000E100E011E", "t": "08081C08080906", "u": "0000111111130D", "v": "00001111110A04",
    "w": "0000111115150A", "x": "0000110A040A11", "y": "000011110F010E", "z": "00001F0204081F",
}
line_height = 10 * text_scale


def write(text, left, top, colour=COLOURS["text"][0]):
    for index, character in enumerate(text):
        rows = bytes.fromhex(GLYPHS[character])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (6 * index + column) * text_scale
                    y = top + row * text_scale
                    paint(y, y + text_scale, x, x + text_scale, colour)


def legend_entry(kind, text, row, hollow=False):
    left = width + 2 * margin + 4 * text_scale
    top = margin + row * line_height
    box = 7 * text_scale
    paint(top, top + box, left, left + box, COLOURS[kind][0])
    if hollow:
        paint(top + text_scale, top + box - text_scale, left + text_scale, left + box - text_scale, (1.0, 1.0, 1.0))
    write(text, left + box + 3 * text_scale, top)


def legend_heading(text, row):
    write(text, width + 2 * margin + 4 * text_scale, margin + row * line_height)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if mode == "layout":
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "row")

    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "macro")
            outline(box, "edge")
        elif master.getType() == "CORE_WELLTAP" or master.isEndCap():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "tap")
        elif master.isSequential():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "flop")
        else:
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "cell")

    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in ("M5", "M6", "M7"):
                    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), layer)

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "pin", least=2)

    outline(die, "edge")
    outline(block.getCoreArea(), "tap")

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

if mode == "units":
    unit_by_prefix = {prefix: name for name, prefixes, colour in UNITS for prefix in prefixes}
    synthesized = re.compile(r"_\d+_")
    cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()]
    logic = [inst for inst in cells if inst.getMaster().getType() == "CORE"]
    if not logic:
        sys.exit(f"picture: {source} has no placed standard cells")

    # Named units
    label = {}
    named = set()
    unknown = collections.Counter()
    for inst in block.getInsts():
        name = inst.getName()
        if "." not in name:
            continue
        prefix = re.sub(r"\\?\[\d+\\?\]$", "", name.split(".")[0])
        if prefix in unit_by_prefix:
            label[inst.getId()] = unit_by_prefix[prefix]
            named.add(inst.getId())
        elif prefix.startswith(("u_", "g_")):
            unknown[prefix] += 1
    if unknown:
        print("picture: units not in the legend, drawn as other:", ", ".join(sorted(unknown)))

    # Synthesis flattens the design, so only flops, macros and wrapped cells
    # keep a unit name. Other logic takes the unit of the cells it drives, by
    # vote at each step back from the named cells, and then the unit of its
    # drivers where nothing named lies downstream. Flow-inserted cells pass the
    # vote on but stay "other".
    insts = {inst.getId(): inst for inst in block.getInsts()}

    def neighbours(inst, backward):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getSigType() == "CLOCK":
                continue
            if backward and not iterm.isInputSignal() or not backward and not iterm.isOutputSignal():
                continue
            terms = net.getITerms()
            if len(terms) > 128:
                continue
            for other in terms:
                if (other.isOutputSignal() if backward else other.isInputSignal()):
                    yield other.getInst().getId()

    for backward in (True, False):
        frontier = list(label)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for inst_id in frontier:
                for other in neighbours(insts[inst_id], backward):
                    if other not in label:
                        votes[other][label[inst_id]] += 1
            for other, count in votes.items():
                label[other] = count.most_common(1)[0][0]
            frontier = list(votes)

    unit_of = {}
    for inst in cells:
        if inst.getId() in named or synthesized.match(inst.getName()):
            unit_of[inst.getId()] = label.get(inst.getId(), "other")
        else:
            unit_of[inst.getId()] = "other"

    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "row")

    for inst in cells:
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), unit_of[inst.getId()])

    for inst in macros():
        outline(inst.getBBox(), "text")

    outline(block.getCoreArea(), "edge")

    # Pin marks outside the die edge
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        group = next((name for name, colour in PORT_GROUPS if term.getName().startswith(name + "_")),
                     "clock reset scan")
        colour = COLOURS["port " + group][0]
        for pin in term.getBPins():
            box = pin.getBBox()
            left = margin + int((box.xMin() - die.xMin()) * scale)
            right = margin + int((box.xMax() - die.xMin()) * scale) + 1
            top = margin + height - int((box.yMax() - die.yMin()) * scale) - 1
            bottom = margin + height - int((box.yMin() - die.yMin()) * scale)
            if box.yMax() >= die.yMax():
                paint(0, margin - text_scale, left, right, colour)
            elif box.yMin() <= die.yMin():
                paint(height + margin + text_scale, height + 2 * margin, left, right, colour)
            elif box.xMin() <= die.xMin():
                paint(top, bottom, 0, margin - text_scale, colour)
            else:
                paint(top, bottom, width + margin + text_scale, width + 2 * margin, colour)

    counts = collections.Counter(unit_of.values())
    legend_heading("cells by unit", 0)
    for row, (name, prefixes, colour) in enumerate(UNITS):
        legend_entry(name, name, row + 1)
    legend_heading("pins", len(UNITS) + 2)
    for row, (name, colour) in enumerate(PORT_GROUPS):
        legend_entry("port " + name, name, len(UNITS) + row + 3)
    legend_entry("text", "macro", len(UNITS) + len(PORT_GROUPS) + 4, hollow=True)

    print(f"{'unit':<18} {'cells':>7}")
    for name, prefixes, colour in UNITS:
        print(f"{name:<18} {counts[name]:>7}")

# ------------------------------------------------------------------------------
# Global-route usage per gcell
# ------------------------------------------------------------------------------

if mode == "congestion":
    grid = block.getGCellGrid()
    if grid is None or not any(net.getGuides() for net in block.getNets()):
        sys.exit(f"picture: {source} holds no global-route guides, run after global routing")

    settings = (Path(__file__).resolve().parent / "settings.tcl").read_text()
    found = re.search(r"set\s+grt_adjustments\s+\{([^}]*)\}", settings)
    if not found:
        sys.exit("picture: grt_adjustments not found in flow/settings.tcl")
    words = found.group(1).split()
    adjustments = dict(zip(words[0::2], map(float, words[1::2])))

    x_edges = numpy.array(list(grid.getGridX()) + [die.xMax()], dtype=float)
    y_edges = numpy.array(list(grid.getGridY()) + [die.yMax()], dtype=float)
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    x_list, y_list = list(x_edges), list(y_edges)

    layers = {name: tech.getDB().getTech().findLayer(name) for name in adjustments}
    span_name = f"{list(layers)[0]}-{list(layers)[-1]}"
    horizontal = [name for name, layer in layers.items() if layer.getDirection() == "HORIZONTAL"]
    vertical = [name for name, layer in layers.items() if layer.getDirection() == "VERTICAL"]

    # Blocked share of each gcell, from macro obstructions and pins, grid
    # wires and placed obstructions, each widened by its spacing and half a wire
    blocked = {name: numpy.zeros((rows, columns)) for name in layers}

    def block_box(name, x_low, y_low, x_high, y_high):
        layer = layers[name]
        bloat = layer.getSpacing() + layer.getWidth() // 2
        x_low, y_low, x_high, y_high = x_low - bloat, y_low - bloat, x_high + bloat, y_high + bloat
        first_column = max(bisect.bisect_right(x_list, x_low) - 1, 0)
        last_column = min(bisect.bisect_left(x_list, x_high), columns)
        first_row = max(bisect.bisect_right(y_list, y_low) - 1, 0)
        last_row = min(bisect.bisect_left(y_list, y_high), rows)
        lows, highs = x_edges[first_column:last_column], x_edges[first_column + 1:last_column + 1]
        across = numpy.clip(numpy.minimum(highs, x_high) - numpy.maximum(lows, x_low), 0, None) / (highs - lows)
        lows, highs = y_edges[first_row:last_row], y_edges[first_row + 1:last_row + 1]
        along = numpy.clip(numpy.minimum(highs, y_high) - numpy.maximum(lows, y_low), 0, None) / (highs - lows)
        blocked[name][first_row:last_row, first_column:last_column] += numpy.outer(along, across)

    for inst in macros():
        transform = inst.getTransform()
        shapes = list(inst.getMaster().getObstructions())
        for mterm in inst.getMaster().getMTerms():
            for mpin in mterm.getMPins():
                shapes += list(mpin.getGeometry())
        for shape in shapes:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() not in layers:
                continue
            corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
            for corner in corners:
                transform.apply(corner)
            x_values = [corner.x() for corner in corners]
            y_values = [corner.y() for corner in corners]
            block_box(shape.getTechLayer().getName(), min(x_values), min(y_values), max(x_values), max(y_values))

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in layers:
                    block_box(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
            block_box(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Capacity from the track grids
    capacity = {}
    for name, layer in layers.items():
        tracks = block.findTrackGrid(layer)
        if tracks is None:
            sys.exit(f"picture: {source} has no track grid on {name}")
        if name in horizontal:
            per_row = numpy.histogram(list(tracks.getGridY()), bins=y_edges)[0]
            count = numpy.repeat(per_row[:, None], columns, axis=1)
        else:
            per_column = numpy.histogram(list(tracks.getGridX()), bins=x_edges)[0]
            count = numpy.repeat(per_column[None, :], rows, axis=0)
        capacity[name] = count * (1.0 - adjustments[name]) * (1.0 - numpy.clip(blocked[name], 0.0, 1.0))

    # Usage from the wire each guide carries between gcell centres, half a
    # track at its ends. A single-gcell guide is a via or pin access and takes
    # no track, as in the router's own demand count.
    usage = {name: numpy.zeros((rows, columns)) for name in layers}
    for net in block.getNets():
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in layers:
                continue
            box = guide.getBox()
            first_column = bisect.bisect_right(x_list, box.xMin()) - 1
            last_column = bisect.bisect_left(x_list, box.xMax())
            first_row = bisect.bisect_right(y_list, box.yMin()) - 1
            last_row = bisect.bisect_left(y_list, box.yMax())
            if name in horizontal and last_column - first_column > 1:
                span = usage[name][first_row:last_row, first_column:last_column]
                span += 1.0
                span[:, [0, -1]] -= 0.5
            elif name in vertical and last_row - first_row > 1:
                span = usage[name][first_row:last_row, first_column:last_column]
                span += 1.0
                span[[0, -1], :] -= 0.5

    # Worst of the horizontal and vertical layers together. A gcell that
    # carries wire where every track of that direction is blocked has no
    # ratio, so it is drawn red and counted apart from the maximum.
    ratio = numpy.zeros((rows, columns))
    for names in (horizontal, vertical):
        used = sum(usage[name] for name in names)
        available = sum(capacity[name] for name in names)
        share = numpy.divide(used, available, out=numpy.where(used > 0, numpy.inf, 0.0), where=available > 0)
        ratio = numpy.maximum(ratio, share)

    core = block.getCoreArea()
    x_centres = (x_edges[:-1] + x_edges[1:]) / 2
    y_centres = (y_edges[:-1] + y_edges[1:]) / 2
    inside = numpy.outer((y_centres > core.yMin()) & (y_centres < core.yMax()),
                         (x_centres > core.xMin()) & (x_centres < core.xMax()))
    values = ratio[inside]
    stranded = int(numpy.sum(numpy.isinf(values)))
    over = int(numpy.sum(values > 1.0)) - stranded
    peak = float(numpy.max(values[numpy.isfinite(values)])) * 100
    percentile = float(numpy.percentile(values, 99, method="lower")) * 100

    # White at zero, yellow at half and red from full capacity
    value = numpy.clip(ratio, 0.0, 1.0)
    shades = numpy.stack([numpy.ones_like(value),
                          numpy.clip(2.0 - 2.0 * value, 0.0, 1.0),
                          numpy.clip(1.0 - 2.0 * value, 0.0, 1.0)], axis=-1)
    pixel_x = die.xMin() + (numpy.arange(width) + 0.5) / scale
    pixel_y = die.yMin() + (height - numpy.arange(height) - 0.5) / scale
    column_index = numpy.clip(numpy.searchsorted(x_edges, pixel_x, side="right") - 1, 0, columns - 1)
    row_index = numpy.clip(numpy.searchsorted(y_edges, pixel_y, side="right") - 1, 0, rows - 1)
    canvas[margin:margin + height, margin:margin + width] = shades[row_index[:, None], column_index[None, :]]

    for inst in macros():
        outline(inst.getBBox(), "text")
    outline(block.getCoreArea(), "row")
    outline(die, "edge")

    legend_heading("usage / capacity", 0)
    legend_heading("per gcell, worst", 1)
    legend_heading("of H and V layers", 2)
    bar_left = width + 2 * margin + 4 * text_scale
    bar_top = margin + 4 * line_height
    bar_height = 10 * line_height
    for step in range(bar_height):
        level = 1.0 - step / (bar_height - 1)
        paint(bar_top + step, bar_top + step + 1, bar_left, bar_left + 8 * text_scale,
              (1.0, min(1.0, 2.0 - 2.0 * level), max(0.0, 1.0 - 2.0 * level)))
    for level, text in ((1.0, ">= 100%"), (0.5, "50%"), (0.0, "0%")):
        top = bar_top + round((1.0 - level) * (bar_height - 1)) - 3 * text_scale
        write(text, bar_left + 11 * text_scale, top)
    legend_entry("text", "macro", 15, hollow=True)
    legend_heading(f"layers {span_name}", 17)
    legend_heading(f"{columns} x {rows} gcells", 18)
    legend_heading(f"max {peak:.0f}%", 19)
    legend_heading(f"99th pct {percentile:.0f}%", 20)
    legend_heading(f"over 100% {over}", 21)
    legend_heading(f"no tracks {stranded}", 22)

    print(f"congestion: {source}, {columns} x {rows} gcells on {span_name}, "
          f"max {peak:.1f}%, 99th percentile {percentile:.1f}%, {over} gcells over 100%, "
          f"{stranded} with wire and no free track")

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------

pixels = (numpy.clip(canvas, 0.0, 1.0) * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + pixels[line].tobytes() for line in range(pixels.shape[0]))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(target, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))

print(f"picture: {target}, {pixels.shape[1]} x {pixels.shape[0]} px")
