# ------------------------------------------------------------------------------
# check_gds.py   No geometry above M7 in the final GDS
# ------------------------------------------------------------------------------

"""Run as: $PYTHON_EXE scripts/check_gds.py GDS [--top NAME] [--layer-map LYT] [--known-layers LYP_OR_LYT]...

With --known-layers (the platform's KLayout/asap7.lyp and asap7.lyt for the
GDS view), every layer in use must be named in one of those maps. Exit
status 0 when every item holds, 1 when one fails, 2 when a file cannot be
read.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# GDS layer numbers of the stock ASAP7 map
REMOVED = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
TOP_METAL = (70, "M7")
TOP_CELL = "bilby_hpart"


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, name, passed, detail):
        self.count += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_layer_map(report, path):
    """The derived map names no removed layer and gives none of their numbers to another."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", path.read_text())
    if not entries:
        raise Unreadable(f"{path} holds no layer map")
    removed = {name for name, _, _ in entries if name.split(".")[0] in REMOVED.values()}
    taken = {f"{name} {number}/{datatype}" for name, number, datatype in entries if int(number) in REMOVED}
    report.item("kit layer map", not removed and not taken,
                f"{len(entries)} entries, none for {'/'.join(REMOVED.values())} or on their numbers"
                if not (removed or taken) else f"names {sorted(removed)[:4]}, numbers {sorted(taken)[:4]}")


def read_known_layers(paths):
    """GDS layer numbers named by the layer properties (.lyp) or the LEF/DEF
    layer map (.lyt) of the platform."""
    known = set()
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} does not exist")
        text = path.read_text()
        numbers = re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+\S+[^<]*</name>", text)
        numbers += [number for _, number in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", text)]
        if not numbers:
            raise Unreadable(f"{path} holds no layer entry")
        known.update(int(number) for number in numbers)
    if TOP_METAL[0] not in known:
        raise Unreadable(f"{', '.join(map(str, paths))} name no {TOP_METAL[1]}")
    return known


def check_layout(report, path, top, known=None):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as reason:
        raise Unreadable(f"{path}: {reason}")
    if layout.cells() == 0:
        raise Unreadable(f"{path} holds no cell")

    tops = [cell.name for cell in layout.top_cells()]
    report.item("top cell", tops == [top],
                f"{top}, one of {layout.cells()} cells" if tops == [top]
                else f"top cells {tops[:4]}, wanted only {top}")

    found = {}
    used = set()
    unnamed = {}
    top_metal = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            if not shapes:
                continue
            key = f"{info.layer}/{info.datatype}"
            used.add(key)
            if known is not None and info.layer not in known:
                unnamed[key] = unnamed.get(key, 0) + shapes
            if info.layer in REMOVED:
                found.setdefault(f"{REMOVED[info.layer]} {info.layer}/{info.datatype}", []).append((cell.name, shapes))
            elif info.layer == TOP_METAL[0]:
                top_metal += shapes
    for number, name in sorted(REMOVED.items(), key=lambda entry: entry[1]):
        hits = {key: cells for key, cells in found.items() if key.startswith(f"{name} ")}
        shapes = sum(count for cells in hits.values() for _, count in cells)
        cells = sorted({cell for cells in hits.values() for cell, _ in cells})
        report.item(f"no {name}", not shapes,
                    f"no shape on {number}/* in any cell" if not shapes
                    else f"{shapes} shapes on {', '.join(sorted(hits))} in {len(cells)} cells, such as {cells[:3]}")

    # An empty or truncated stream would pass the layer items.
    report.item(f"{TOP_METAL[1]} content", top_metal > 0,
                f"{top_metal} shapes on {TOP_METAL[0]}/*")

    if known is not None:
        report.item("known layers", not unnamed,
                    f"{len(used)} layers in use, each named by the platform's layer maps" if not unnamed
                    else "; ".join(f"{count} shapes on {key}, which the platform does not name"
                                   for key, count in sorted(unnamed.items())))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="No geometry above M7 in the final GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", default=TOP_CELL)
    parser.add_argument("--layer-map", default=str(root / "build" / "kit" / "asap7_m7.lyt"))
    parser.add_argument("--known-layers", action="append", help="layer map naming every layer that may be used")
    arguments = parser.parse_args()

    report = Report()
    try:
        known = read_known_layers([Path(path) for path in arguments.known_layers]) if arguments.known_layers else None
        check_layout(report, Path(arguments.gds), arguments.top, known)
        check_layer_map(report, Path(arguments.layer_map))
    except Unreadable as reason:
        print(f"ERROR cannot check {arguments.gds}: {reason}")
        return 2
    except Exception as reason:
        print(f"ERROR cannot check {arguments.gds}: {type(reason).__name__}: {reason}")
        return 2
    print(f"check_gds: {report.count} checks, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
