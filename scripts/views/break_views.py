# ------------------------------------------------------------------------------
# break_views.py   Corrupted copies of the views for the read-back checks
# ------------------------------------------------------------------------------

"""Run as: $PYTHON_EXE scripts/views/break_views.py --views DIR --platform DIR --out DIR

Writes into OUT a small clean GDS built from the kit's cell layouts, and
copies of it and of the views that each break one rule. Exit status 0 when
every copy was written, 2 otherwise.
"""

import re
import sys
from pathlib import Path

import klayout.db as kdb

from readback import command_line

TOP = "bilby_hpart"
SAMPLE_CELLS = ["INVx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L"]


class Broken(Exception):
    pass


COMMENTS = {".lef": "# {}", ".v": "// {}", ".lib": "/* {} */", ".sdc": "# {}", ".spef": "// {}"}


def write_text(path, text):
    """A corrupted copy, with a first line that says so."""
    note = COMMENTS[path.suffix].format("Corrupted copy written by scripts/views/break_views.py")
    path.write_text(f"{note}\n{text}")
    print(f"wrote {path}")


def replace_once(text, pattern, replacement, what, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise Broken(f"{what} not found")
    return changed


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def small_layout(platform, top=TOP):
    """A top cell holding three kit cells and an M7 strap."""
    layout = kdb.Layout()
    layout.read(str(platform / "gds" / "asap7sc7p5t_28_L_220121a.gds"))
    top_cell = layout.create_cell(top)
    for index, name in enumerate(SAMPLE_CELLS):
        cell = layout.cell(name)
        if cell is None:
            raise Broken(f"no cell {name} in the kit's GDS")
        top_cell.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(index * 4000, 0))))
    top_cell.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 12000, 544))

    # Only the top cell's tree is kept
    keep = set(top_cell.called_cells()) | {top_cell.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    return layout, top_cell


def gds_cases(platform, views, out):
    layout, _ = small_layout(platform)
    layout.write(str(out / "gds_clean.gds"))
    print(f"wrote {out / 'gds_clean.gds'}")

    # M8 in a leaf cell, V7 in the top cell
    layout, _ = small_layout(platform)
    leaf = layout.cell(SAMPLE_CELLS[0])
    leaf.shapes(layout.layer(80, 0)).insert(leaf.bbox())
    layout.write(str(out / "gds_m8.gds"))
    print(f"wrote {out / 'gds_m8.gds'}")

    layout, top_cell = small_layout(platform)
    top_cell.shapes(layout.layer(75, 0)).insert(kdb.Box(0, 0, 200, 200))
    layout.write(str(out / "gds_v7.gds"))
    print(f"wrote {out / 'gds_v7.gds'}")

    # A layer that the kit does not name
    layout, top_cell = small_layout(platform)
    top_cell.shapes(layout.layer(150, 0)).insert(kdb.Box(0, 0, 200, 200))
    layout.write(str(out / "gds_unknown.gds"))
    print(f"wrote {out / 'gds_unknown.gds'}")

    layout, _ = small_layout(platform, f"{TOP}_renamed")
    layout.write(str(out / "gds_no_top.gds"))
    print(f"wrote {out / 'gds_no_top.gds'}")

    data = (out / "gds_clean.gds").read_bytes()
    (out / "gds_truncated.gds").write_bytes(data[:len(data) // 2])
    print(f"wrote {out / 'gds_truncated.gds'}")

    # The view itself with one M8 box over its top cell
    view = views / f"{TOP}.gds"
    if view.is_file():
        layout = kdb.Layout()
        layout.read(str(view))
        top_cell = layout.cell(TOP)
        if top_cell is None:
            raise Broken(f"{view} has no cell {TOP}")
        box = top_cell.bbox()
        top_cell.shapes(layout.layer(80, 0)).insert(kdb.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
        layout.write(str(out / "gds_view_m8.gds"))
        print(f"wrote {out / 'gds_view_m8.gds'}")


# ------------------------------------------------------------------------------
# LEF and netlist
# ------------------------------------------------------------------------------

def lef_cases(views, out):
    text = (views / f"{TOP}.lef").read_text()

    # An ingress pin dropped to M3
    write_text(out / "lef_layer.lef", replace_once(
        text, r"(PIN s_axis_tvalid\n(?:.*\n)*?\s*LAYER )M5( ;)", r"\1M3\2", "s_axis_tvalid on M5"))

    # A pass-through output pin left out
    write_text(out / "lef_missing.lef", replace_once(
        text, r"  PIN nb_out_valid\n(?:.*\n)*?  END nb_out_valid\n", "", "pin nb_out_valid"))

    # An egress pin moved to the north edge, on its own layer
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if match is None:
        raise Broken("no SIZE in the abstract")
    height = float(match.group(2))
    write_text(out / "lef_side.lef", replace_once(
        text, r"(PIN m_axis_tvalid\n(?:.*\n)*?\s*RECT\s+)([\d.]+) 0 ([\d.]+) ([\d.]+)( ;)",
        lambda found: f"{found.group(1)}{found.group(2)} {height - float(found.group(4)):.3f} "
                      f"{found.group(3)} {height:.3f}{found.group(5)}", "m_axis_tvalid shape"))


def netlist_cases(views, out):
    text = (views / f"{TOP}.v").read_text()
    write_text(out / "netlist_width.v", replace_once(
        text, r"input \[31:0\] s_axis_tkeep;", "input [32:0] s_axis_tkeep;", "s_axis_tkeep declaration"))


# ------------------------------------------------------------------------------
# Liberty and SDC
# ------------------------------------------------------------------------------

def liberty_cases(views, out):
    # Setup checks of the pass-through inputs 150 ps longer in the SS model
    text = (views / f"{TOP}_ss.lib").read_text()

    def later(found):
        block = found.group(0)
        return re.sub(r'(setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")(-?[\d.]+)',
                      lambda value: f"{value.group(1)}{float(value.group(2)) + 150:.5f}", block)

    changed, count = re.subn(r'pin\("nb_in_data\[\d+\]"\) \{.*?\n    \}\n', later, text, flags=re.S)
    if count == 0 or changed == text:
        raise Broken("no setup check on nb_in_data in the SS model")
    write_text(out / "liberty_ss_setup.lib", changed)

    # An ingress input left out of the SS model
    write_text(out / "liberty_ss_pin.lib", replace_once(
        text, r'    pin\("s_axis_tvalid"\) \{.*?\n    \}\n', "", "pin s_axis_tvalid in the SS model", flags=re.S))


def spef_cases(views, out):
    # The parasitics of the first net left out
    text = (views / f"{TOP}_ss.spef").read_text()
    write_text(out / "spef_ss_net.spef", replace_once(
        text, r"^\*D_NET \S+ .*?^\*END\n", "", "a net", flags=re.M | re.S))


def sdc_cases(views, out):
    text = (views / f"{TOP}_func.sdc").read_text()
    write_text(out / "sdc_source.sdc", replace_once(
        text, r"^(current_design .*)$", r"source /opt/signoff/sdc.tcl\n\1", "current_design", flags=re.M))
    write_text(out / "sdc_period.sdc", replace_once(
        text, r"(create_clock -name clk_nb -period )1000\.0+", r"\g<1>1100.0000", "clk_nb period"))
    write_text(out / "sdc_budget.sdc", replace_once(
        text, r"^set_input_delay 380\.0+( .* -max .*\[get_ports \{s_axis_tvalid\}\])$", r"set_input_delay 400.0000\1",
        "s_axis_tvalid input budget", flags=re.M))
    write_text(out / "sdc_port.sdc", replace_once(
        text, r"^(set_input_delay .*)\[get_ports \{nb_in_valid\}\]$", r"\1[get_ports {nb_in_ready}]",
        "nb_in_valid input delay", flags=re.M))


def main():
    arguments = command_line("Corrupted copies of the views", "--views", "--platform", "--out").parse_args()
    views, out = Path(arguments.views), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        gds_cases(Path(arguments.platform), views, out)
        lef_cases(views, out)
        netlist_cases(views, out)
        liberty_cases(views, out)
        spef_cases(views, out)
        sdc_cases(views, out)
    except (Broken, OSError, RuntimeError) as reason:
        print(f"break_views: {reason}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
