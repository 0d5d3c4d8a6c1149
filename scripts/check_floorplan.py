# ------------------------------------------------------------------------------
# check_floorplan.py   Floorplan, grid, Vt and scan targets of a database
# ------------------------------------------------------------------------------

"""Run as: openroad -python -no_splash -exit scripts/check_floorplan.py DATABASE [--settings FILE]

Exit status 0 when every target holds, 1 when one fails, 2 when something
cannot be read.
"""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

import odb
import openroad

from interfaces import EDGE_LAYERS, PORT_EDGES

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

UTILIZATION_PERCENT = 48.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
TOP_LAYER = "M7"
REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
MACROS = 16
TRACK_CAPS = {"M6": 25.0, "M7": 40.0}
SLVT_CAP_PERCENT = 32.0
SCAN_CHAIN_LIMIT = 600

# Placement adds buffers after the floorplan has been sized, so the band
# reaches further above the starting figure than below it.
BAND_BELOW = 3.0
BAND_ABOVE = 5.0

SETTINGS = ["core_utilization", "core_aspect", "macro_master", "macro_halo", "bank_channel",
            "north_banks", "south_banks", "min_routing_layer", "max_routing_layer",
            "min_clock_layer", "scan_domains", "scan_chain_limit", "m6_track_cap", "m7_track_cap",
            "slvt_cap_percent"]

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, name, passed, detail):
        self.count += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")

    def note(self, name, detail):
        print(f"NOTE  {name:<22} {detail}")


def plain(name):
    return name.replace("\\", "")


def microns(value):
    return value / units


# ------------------------------------------------------------------------------
# Database and settings
# ------------------------------------------------------------------------------

def load(arguments):
    database = Path(arguments.database)
    settings = Path(arguments.settings)
    for path in (database, settings):
        if not path.is_file():
            raise Unreadable(f"{path} does not exist")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    if block is None:
        raise Unreadable(f"{database} holds no block")

    answer = design.evalTclString(f"if {{[catch {{source {settings}}} message]}} {{set message}} else {{set ok 1}}")
    if answer != "1":
        raise Unreadable(f"{settings}: {answer}")
    values = {}
    for name in SETTINGS:
        if design.evalTclString(f"info exists {name}") != "1":
            raise Unreadable(f"{settings} does not set {name}")
        values[name] = design.evalTclString(f"set {name}")
    domains = {}
    for domain in design.evalTclString("dict keys $scan_domains").split():
        fields = design.evalTclString(f"dict get $scan_domains {domain}").split()
        entry = dict(zip(fields[0::2], fields[1::2]))
        if not {"first", "count", "edge"} <= entry.keys():
            raise Unreadable(f"scan_domains entry {domain} lacks first, count or edge")
        domains[domain] = entry
    values["scan_domains"] = domains
    return tech, design, block, values


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

def check_outline(report, block, settings):
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise Unreadable("the database has no core area")

    setting = 100.0 * float(settings["core_utilization"])
    report.item("utilization setting", abs(setting - UTILIZATION_PERCENT) < 0.05,
                f"{setting:.1f} % (specification {UTILIZATION_PERCENT:.0f} %)")

    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getType() not in PHYSICAL_TYPES:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    low, high = UTILIZATION_PERCENT - BAND_BELOW, UTILIZATION_PERCENT + BAND_ABOVE
    report.item("utilization", low <= utilization <= high,
                f"{utilization:.1f} % of the core (band {low:.0f} to {high:.0f} %)")

    aspect = core.dy() / core.dx()
    report.item("aspect setting", abs(float(settings["core_aspect"]) - ASPECT) < 1e-6,
                f"{float(settings['core_aspect']):g} (specification {ASPECT:g})")
    report.item("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"{aspect:.3f} = {microns(core.dy()):.3f} / {microns(core.dx()):.3f} um "
                f"(within {100 * ASPECT_TOLERANCE:.0f} % of {ASPECT:g})")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MIRRORED = {"MY", "MX"}
UPRIGHT = {"R0", "R180"}

# Where a master edge lands for each orientation without rotation
EDGE_MAP = {
    "R0": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "MY": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "MX": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "R180": {"west": "east", "east": "west", "south": "north", "north": "south"},
}


def pin_edge(master):
    """The master edge that holds its signal pins."""
    boxes = [box for term in master.getMTerms() if term.getSigType() == "SIGNAL"
             for pin in term.getMPins() for box in pin.getGeometry()]
    if not boxes:
        raise Unreadable(f"{master.getName()} has no signal pins")
    x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
    gaps = {"west": x, "east": master.getWidth() - x, "south": y, "north": master.getHeight() - y}
    return min(gaps, key=gaps.get)


def check_macros(report, block, settings):
    core = block.getCoreArea()
    master_name = settings["macro_master"]
    halo = int(round(float(settings["macro_halo"]) * units))
    channel = float(settings["bank_channel"])
    north = [int(bank) for bank in settings["north_banks"].split()]
    south = [int(bank) for bank in settings["south_banks"].split()]

    pattern = re.compile(r"g_bank\[(\d+)\]\.u_slot_bank\.u_memory_(\d)\.u_macro$")
    macros = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = pattern.search(plain(inst.getName()))
        if inst.getMaster().getName() != master_name or not match:
            strays.append(plain(inst.getName()))
            continue
        macros[int(match.group(1)), int(match.group(2))] = inst
    expected = {(bank, memory) for bank in north + south for memory in (0, 1)}
    missing = sorted(expected - macros.keys())
    report.item("macros", not strays and not missing and len(macros) == MACROS,
                f"{len(macros)} of {MACROS} found" + (f", missing {missing}" if missing else "")
                + (f", unexpected {strays[:4]}" if strays else ""))
    if not macros:
        raise Unreadable("no slot macro to check")

    # Placement, halo and keep-out
    loose, outside, short_halo, overlaps = [], [], [], []
    boxes = {}
    for key, inst in sorted(macros.items()):
        name = plain(inst.getName())
        box = inst.getBBox()
        boxes[key] = box
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(name)
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(name)
        sides = inst.getHalo()
        if sides is None or min(sides.xMin(), sides.yMin(), sides.xMax(), sides.yMax()) < halo:
            short_halo.append(name)
    for key, box in boxes.items():
        for other, other_box in boxes.items():
            if key < other and box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                overlaps.append(f"{key}/{other}")
    report.item("macro placement", not loose and not outside and not overlaps,
                "fixed, inside the core, no overlap" if not (loose or outside or overlaps)
                else f"not fixed {loose[:3]}, outside {outside[:3]}, overlapping {overlaps[:3]}")
    report.item("macro halo", not short_halo,
                f"at least {microns(halo):g} um on every side" if not short_halo
                else f"{len(short_halo)} macros short of {microns(halo):g} um, such as {short_halo[0]}")

    # No row may reach into a keep-out, and no fixed cell may sit in one.
    # Cells that global placement has left there are moved out by the
    # legalizer, which only places on rows.
    keep_out = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo) for box in boxes.values()]

    def intrudes(box):
        return any(box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax()
                   for x_low, y_low, x_high, y_high in keep_out)

    rows = [plain(row.getName()) for row in block.getRows() if intrudes(row.getBBox())]
    fixed, floating = [], []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or not intrudes(inst.getBBox()):
            continue
        (floating if inst.getPlacementStatus() == "PLACED" else fixed).append(plain(inst.getName()))
    report.item("macro keep-out", not rows and not fixed,
                "no row and no fixed cell within the halo" if not (rows or fixed)
                else f"{len(rows)} rows and {len(fixed)} fixed cells within the halo, such as {(rows + fixed)[:3]}")
    if floating:
        report.note("macro keep-out", f"{len(floating)} cells not yet legalized lie within the halo")

    # Rows along the fed edges
    astray = [f"bank {bank}" for bank in north for memory in (0, 1) if (bank, memory) in boxes
              and core.yMax() - boxes[bank, memory].yMax() > halo]
    astray += [f"bank {bank}" for bank in south for memory in (0, 1) if (bank, memory) in boxes
               and boxes[bank, memory].yMin() - core.yMin() > halo]
    report.item("macro rows", not astray,
                f"banks {north} on the north edge, {south} on the south edge" if not astray
                else f"off their edge: {sorted(set(astray))}")

    # Facing pairs
    edge = pin_edge(next(iter(macros.values())).getMaster())
    faults = []
    for bank in north + south:
        if (bank, 0) not in macros or (bank, 1) not in macros:
            continue
        first, second = macros[bank, 0], macros[bank, 1]
        if first.getOrient() not in MIRRORED or second.getOrient() not in UPRIGHT:
            faults.append(f"bank {bank} orientations {first.getOrient()}/{second.getOrient()}")
            continue
        first_box, second_box = boxes[bank, 0], boxes[bank, 1]
        toward = "east" if first_box.xMax() <= second_box.xMin() else "west"
        away = "west" if toward == "east" else "east"
        if EDGE_MAP[first.getOrient()][edge] != toward or EDGE_MAP[second.getOrient()][edge] != away:
            faults.append(f"bank {bank} pins do not face each other")
            continue
        gap = microns(second_box.xMin() - first_box.xMax() if toward == "east" else first_box.xMin() - second_box.xMax())
        if abs(gap - channel) > 1.0 or abs(first_box.yMin() - second_box.yMin()) > 0:
            faults.append(f"bank {bank} channel {gap:.2f} um, rows {microns(first_box.yMin()):.2f}/{microns(second_box.yMin()):.2f}")
    report.item("macro orientation", not faults,
                f"memory_0 mirrored, pins facing across a {channel:g} um channel" if not faults
                else "; ".join(faults[:4]))


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def check_pins(report, block, settings):
    die = block.getDieArea()
    edges = {}
    for domain, entry in settings["scan_domains"].items():
        for chain in range(int(entry["first"]), int(entry["first"]) + int(entry["count"])):
            edges[f"scan_in[{chain}]"] = edges[f"scan_out[{chain}]"] = entry["edge"]

    wrong, unplaced, unknown = [], [], []
    counts = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(term.getName())
        wanted = edges.get(name) or next((edge for pattern, edge in PORT_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            unknown.append(name)
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            sides = [side for side, touches in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                                ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax()))
                     if touches]
            layer = box.getTechLayer().getName()
            if sides != [wanted] or layer != EDGE_LAYERS[wanted]:
                wrong.append(f"{name} on {'/'.join(sides) or 'no edge'} {layer}, wanted {wanted} {EDGE_LAYERS[wanted]}")
        counts[wanted] = counts.get(wanted, 0) + 1
    report.item("pin edges and layers", not wrong and not unplaced and not unknown,
                ", ".join(f"{edge} {counts.get(edge, 0)} on {layer}" for edge, layer in EDGE_LAYERS.items())
                if not (wrong or unplaced or unknown)
                else "; ".join(wrong[:3] + [f"unplaced {unplaced[:3]}"] * bool(unplaced)
                               + [f"no edge known for {unknown[:3]}"] * bool(unknown)))


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

def check_layers(report, block, settings):
    tech = block.getTech()
    names = [layer.getName() for layer in tech.getLayers()]
    present = [name for name in REMOVED_LAYERS if name in names]
    top = tech.findRoutingLayer(tech.getRoutingLayerCount())
    report.item("kit layers", not present and top is not None and top.getName() == TOP_LAYER,
                f"top routing layer {top.getName() if top else 'none'}"
                + (f", still holds {present}" if present else f", no {'/'.join(REMOVED_LAYERS)}"))

    limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = []
    for key in ("min_routing_layer", "max_routing_layer", "min_clock_layer"):
        layer = tech.findLayer(settings[key])
        if layer is None or layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > limit:
            above.append(f"{key} {settings[key]}")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > limit:
                    above.append(f"{net.getName()} on {layer.getName()}")
                    break
    report.item("routing layers", not above,
                f"settings {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                f"clock from {settings['min_clock_layer']}, nothing above {TOP_LAYER}" if not above
                else "; ".join(above[:4]))


# ------------------------------------------------------------------------------
# Grid track shares
# ------------------------------------------------------------------------------

SUPPLY_NETS = ("VDD", "VSS")


def check_grid(report, block, settings):
    """Share of the M6 and M7 tracks in the core that the supply straps take.

    A track is taken where a minimum-width wire centred on it would break the
    spacing to a strap, so each strap keeps out its width, its wide-metal
    spacing and half a wire on both sides. A track blocked anywhere in the
    core counts as taken along its whole length.
    """
    tech = block.getTech()
    core = block.getCoreArea()
    for layer_name, cap in TRACK_CAPS.items():
        setting = float(settings[f"{layer_name.lower()}_track_cap"])
        report.item(f"{layer_name} cap setting", setting <= cap,
                    f"{setting:g} % (specification {cap:g} %)")

        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer) if layer is not None else None
        if grid is None:
            raise Unreadable(f"no {layer_name} track grid")
        vertical = layer.getDirection() == "VERTICAL"
        tracks = sorted(grid.getGridX() if vertical else grid.getGridY())
        low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
        start, end = (core.yMin(), core.yMax()) if vertical else (core.xMin(), core.xMax())
        tracks = [track for track in tracks if low <= track <= high]
        if not tracks:
            raise Unreadable(f"no {layer_name} track lies in the core")

        half_wire = layer.getWidth() // 2
        blocked = {}
        straps = 0
        crossing = 0
        for net_name in SUPPLY_NETS:
            net = block.findNet(net_name)
            if net is None:
                raise Unreadable(f"no supply net {net_name}")
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != layer_name:
                        continue
                    across = box.getDX() if vertical else box.getDY()
                    along = box.getDY() if vertical else box.getDX()
                    first = max(box.yMin() if vertical else box.xMin(), start)
                    last = min(box.yMax() if vertical else box.xMax(), end)
                    if first >= last:
                        continue
                    if along < across:
                        crossing += 1
                        continue
                    straps += 1
                    keep = layer.getSpacing(across, along) + half_wire
                    left = (box.xMin() if vertical else box.yMin()) - keep
                    right = (box.xMax() if vertical else box.yMax()) + keep
                    index = bisect.bisect_right(tracks, left)
                    while index < len(tracks) and tracks[index] < right:
                        blocked.setdefault(index, []).append((first, last))
                        index += 1

        # Length share: the union of the blocked stretches along each track
        blocked_length = 0
        for spans in blocked.values():
            reach = start
            for first, last in sorted(spans):
                if last > reach:
                    blocked_length += last - max(first, reach)
                    reach = last
        share = 100.0 * len(blocked) / len(tracks)
        length_share = 100.0 * blocked_length / (len(tracks) * (end - start))
        report.item(f"{layer_name} grid tracks", straps > 0 and share <= cap,
                    f"{len(blocked)} of {len(tracks)} tracks, {share:.1f} % (cap {cap:g} %), "
                    f"{straps} straps, {length_share:.1f} % of the track length"
                    if straps else f"no {layer_name} strap of {'/'.join(SUPPLY_NETS)} in the core")
        if crossing:
            report.note(f"{layer_name} grid tracks", f"{crossing} supply shapes across the layer direction not counted")


# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def check_flavours(report, block, settings):
    setting = float(settings["slvt_cap_percent"])
    report.item("SLVT cap setting", setting <= SLVT_CAP_PERCENT,
                f"{setting:g} % (specification {SLVT_CAP_PERCENT:g} %)")

    counts = {"L": 0, "SL": 0, "R": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or NOT_COUNTED.match(master.getName()):
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if not cells:
        raise Unreadable("the database holds no standard cell")
    share = 100.0 * counts["SL"] / cells
    report.item("SLVT share", share <= SLVT_CAP_PERCENT and not unknown,
                f"{counts['SL']} of {cells} cells, {share:.1f} % (cap {SLVT_CAP_PERCENT:g} %), "
                f"LVT {counts['L']}, RVT {counts['R']}"
                + (f", no flavour known for {sorted(set(unknown))[:3]}" if unknown else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
INVERTING = re.compile(r"^(INV|CKINV)")
PASSING = {"BUF": "A", "INV": "A", "HB": "A", "CKINV": "A", "DLL": "D", "DHL": "D"}
FIRST_STAGE = re.compile(r"sync_stage_1_n")
RESET_PORT = re.compile(r"^rst_\w+_n$")


def passing_pin(master_name):
    for prefix, pin in PASSING.items():
        if master_name.startswith(prefix):
            return pin
    return None


def source_of(net):
    """The port or flop output behind a net, through buffers, inverters and lockup latches.

    Returns (kind, target, inversions): kind is port, flop, or a reason why the
    walk stopped.
    """
    inversions = 0
    for _ in range(64):
        if net is None:
            return "unconnected", None, inversions
        ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            return f"{len(ports) + len(drivers)} drivers", plain(net.getName()), inversions
        if ports:
            return "port", plain(ports[0].getName()), inversions
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if FLOP.match(master):
            return "flop", inst, inversions + (drivers[0].getMTerm().getName() == "QN")
        pin = passing_pin(master)
        if pin is None or inst.findITerm(pin) is None:
            return "logic", plain(inst.getName()), inversions
        inversions += bool(INVERTING.match(master))
        net = inst.findITerm(pin).getNet()
    return "loop", plain(net.getName()), inversions


def clock_root(net, cache):
    """The clock port that drives a net through buffers, inverters and clock gates."""
    start = net
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getName() in cache:
            break
        ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            cache[start.getName()] = plain(ports[0].getName())
            return cache[start.getName()]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else passing_pin(master)
        if pin is None or inst.findITerm(pin) is None:
            break
        net = inst.findITerm(pin).getNet()
    cache[start.getName()] = cache.get(net.getName()) if net is not None else None
    return cache[start.getName()]


def first_stage(inst):
    """A reset synchronizer's first stage, by name or by a D input fed from a reset pin."""
    if FIRST_STAGE.search(plain(inst.getName())):
        return True
    data = inst.findITerm("D")
    kind, target, _ = source_of(data.getNet() if data else None)
    return kind == "port" and bool(RESET_PORT.match(target))


def trace_chain(block, chain):
    """Flops of one chain from scan_in to scan_out, traced back from the scan_out port.

    Returns (flops, fault); fault is None for a whole chain.
    """
    term = block.findBTerm(f"scan_out[{chain}]")
    if term is None:
        return [], f"chain {chain} has no scan_out port"
    flops = []
    names = set()
    kind, target, _ = source_of(term.getNet())
    while kind == "flop":
        if target.getName() in names:
            return flops[::-1], f"chain {chain} loops at {plain(target.getName())}"
        names.add(target.getName())
        flops.append(target)
        scan_input = target.findITerm("SI")
        if scan_input is None:
            return flops[::-1], f"chain {chain} reaches {plain(target.getName())}, which has no SI"
        kind, target, _ = source_of(scan_input.getNet())
    flops.reverse()
    if kind != "port":
        where = f"after {plain(flops[0].getName())}" if flops else "at scan_out"
        return flops, f"chain {chain} is cut {where}: {kind} {target or ''}".rstrip()
    if target != f"scan_in[{chain}]":
        return flops, f"chain {chain} starts at {target}"
    return flops, None


def check_scan(report, block, settings):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    if not scan:
        report.note("scan chains", f"no scan flop among {len(flops)} flops yet, so chains are not judged")
        return

    setting = int(settings["scan_chain_limit"])
    report.item("scan limit setting", setting <= SCAN_CHAIN_LIMIT,
                f"{setting} flops (specification {SCAN_CHAIN_LIMIT})")
    limit = min(setting, SCAN_CHAIN_LIMIT)
    domain_of = {}
    for domain, entry in settings["scan_domains"].items():
        for chain in range(int(entry["first"]), int(entry["first"]) + int(entry["count"])):
            domain_of[chain] = domain
    ports = {plain(term.getName()) for term in block.getBTerms()}
    inputs = sorted(int(name[8:-1]) for name in ports if re.fullmatch(r"scan_in\[\d+\]", name))
    outputs = sorted(int(name[9:-1]) for name in ports if re.fullmatch(r"scan_out\[\d+\]", name))
    report.item("scan chain count", inputs == outputs == sorted(domain_of),
                f"{len(domain_of)} chains in the settings, {len(inputs)} scan_in and {len(outputs)} scan_out ports")

    cache = {}
    seen = collections.Counter()
    for chain, domain in sorted(domain_of.items()):
        members, fault = trace_chain(block, chain)
        seen.update(inst.getName() for inst in members)
        faults = [fault] if fault else []
        if not members:
            faults.append("holds no flop")
        if len(members) > limit:
            faults.append(f"{len(members)} flops, over {limit}")
        clocks = {clock_root(inst.findITerm("CLK").getNet(), cache) for inst in members}
        if members and clocks != {domain}:
            faults.append(f"clocked by {sorted(map(str, clocks))}")
        if members and first_stage(members[-1]):
            faults.append(f"ends on the synchronizer first stage {plain(members[-1].getName())}")
        report.item(f"scan chain {chain}", not faults,
                    f"{domain:<9} {len(members):4d} flops" + (": " + "; ".join(faults) if faults else ""))

    twice = [plain(name) for name, count in seen.items() if count > 1]
    left_out = [plain(inst.getName()) for inst in flops if inst.getName() not in seen]
    plain_flops = [plain(inst.getName()) for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    report.item("scan flops on chains", not twice and not left_out and not plain_flops,
                f"{len(scan)} scan flops, each on exactly one chain"
                if not (twice or left_out or plain_flops)
                else "; ".join([f"{len(twice)} on two chains, such as {twice[:2]}"] * bool(twice)
                               + [f"{len(left_out)} on no chain, such as {left_out[:2]}"] * bool(left_out)
                               + [f"{len(plain_flops)} without scan, such as {plain_flops[:2]}"] * bool(plain_flops)))

    stray = []
    for inst in scan:
        enable = inst.findITerm("SE")
        kind, target, inversions = source_of(enable.getNet() if enable else None)
        if kind != "port" or target != "scan_en" or inversions % 2:
            stray.append(plain(inst.getName()))
    report.item("scan enable", not stray,
                f"every SE pin follows scan_en" if not stray
                else f"{len(stray)} SE pins not driven by scan_en, such as {stray[:2]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    global units
    parser = argparse.ArgumentParser(description="Floorplan, grid, Vt and scan targets of a database")
    parser.add_argument("database")
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"))
    arguments = parser.parse_args()

    report = Report()
    try:
        # The database lives only as long as its Tech and Design objects.
        tech, design, block, settings = load(arguments)
        units = block.getDbUnitsPerMicron()
        check_outline(report, block, settings)
        check_macros(report, block, settings)
        check_pins(report, block, settings)
        check_layers(report, block, settings)
        check_grid(report, block, settings)
        check_flavours(report, block, settings)
        check_scan(report, block, settings)
    except Unreadable as reason:
        print(f"ERROR cannot check {arguments.database}: {reason}")
        return 2
    except Exception as reason:
        print(f"ERROR cannot check {arguments.database}: {type(reason).__name__}: {reason}")
        return 2
    print(f"check_floorplan: {report.count} checks, {report.failed} failed")
    return 1 if report.failed else 0


units = 1000

if __name__ == "__main__":
    sys.exit(main())
