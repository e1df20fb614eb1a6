#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_picture.py - placed layout drawn with each unit coloured
# ------------------------------------------------------------------------------
"""Draws every placed cell in the colour of its unit, macros as outlines and
the signal pins as dots, with a legend under the die. Cells are given to
units as unit_distance.py gives them. Runs in a Python that has the KLayout
module.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402
from def_layout import Unreadable, pin_centre, read_def, trace_clocks  # noqa: E402
from unit_distance import SWAPPED, assign_cells, default_lefs, units  # noqa: E402

# Groups, drawn in this order, with their colours
GROUPS = [
    ("rest", "other logic, clock tree and spares", 0xc8c8c8),
    ("datapath", "datapath (u_datapath)", 0x4f81bd),
    ("sequencer", "sequencer (u_sequencer)", 0x9b59b6),
    ("monitor", "frequency monitor (u_freq_monitor)", 0x2ca02c),
    ("ref", "reference inputs (g_ref[0..15])", 0xff7f0e),
    ("axi", "AXI slave and register file", 0xd62728),
    ("synth", "synthesizer port (u_synth_port)", 0x17becf),
]
MACRO_COLOUR = 0x000000
PIN_COLOUR = 0x000000
PIN_SIZE = 14.0          # um, marker side
TEXT_HEIGHT = 38.0       # um, legend
LEFT_OUT = ("fill", "antenna")


def group_of(unit):
    if unit is None:
        return "rest"
    if unit.startswith("ref["):
        return "ref"
    return {"axi_slave+registers": "axi", "synth_port": "synth"}.get(unit, unit)


def draw(layout_path, lef):
    layout = read_def(layout_path)
    tree = trace_clocks(layout, [(f"ref_clk[{n}]", f"ref_clk[{n}]") for n in range(16)])
    listed = units() + [("datapath", ("u_datapath.",), [], None), ("sequencer", ("u_sequencer.",), [], None),
                        ("monitor", ("u_freq_monitor.",), [], None)]
    owner, _ = assign_cells(layout, tree, listed)

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("units")
    layers = {key: picture.layer(index + 1, 0) for index, (key, _, _) in enumerate(GROUPS)}
    macro_layer = picture.layer(100, 0)
    pin_layer = picture.layer(101, 0)
    die_layer = picture.layer(102, 0)
    text_layer = picture.layer(103, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    # cells and macros
    regions = {key: db.Region() for key in layers}
    for name, entry in layout["components"].items():
        if entry["at"] is None:
            continue
        size = lef.get(entry["master"], {}).get("size")
        if size is None:
            raise Unreadable(f"no LEF size for {entry['master']}")
        width, height = (size[1], size[0]) if entry["orient"] in SWAPPED else size
        shape = box(entry["at"][0], entry["at"][1], entry["at"][0] + width, entry["at"][1] + height)
        kind = tree["kinds"][name]
        if kind == "memory":
            top.shapes(macro_layer).insert(shape)
        elif kind not in LEFT_OUT:
            regions[group_of(owner.get(name))].insert(shape.to_itype(picture.dbu))
    for key, region in regions.items():
        top.shapes(layers[key]).insert(region.merged())

    # pins and die
    for name, pin in layout["pins"].items():
        centre = pin_centre(pin)
        if centre is not None and pin["net"] not in ("VDD", "VSS"):
            half = PIN_SIZE / 2.0
            top.shapes(pin_layer).insert(box(centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half))
    x0, y0, x1, y1 = (value / layout["units"] for value in layout["die"])
    top.shapes(die_layer).insert(box(x0, y0, x1, y1))

    # legend, two columns under the die
    generator = db.TextGenerator.default_generator()
    swatch = TEXT_HEIGHT
    column = (x1 - x0) / 2.0
    entries = [(key, label) for key, label, _ in reversed(GROUPS)] + [("macro", "SRAM macros"), ("pin", "signal pins")]
    rows = (len(entries) + 1) // 2
    for index, (key, label) in enumerate(entries):
        left = x0 + (index // rows) * column
        bottom = y0 - (index % rows + 1.6) * swatch * 1.5
        target = {"macro": macro_layer, "pin": pin_layer}.get(key, layers.get(key))
        top.shapes(target).insert(box(left, bottom, left + swatch, bottom + swatch))
        text = generator.text(label, picture.dbu, TEXT_HEIGHT * 0.8)
        top.shapes(text_layer).insert(text.moved(db.DVector(left + swatch * 1.5, bottom + swatch * 0.1).to_itype(picture.dbu)))
    return picture, layers, macro_layer, pin_layer, die_layer, text_layer


def render(picture, layers, macro_layer, pin_layer, die_layer, text_layer, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)

    def style(layer, fill, frame, solid=True):
        node = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if solid else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    for key, _, colour in GROUPS:
        style(layers[key], colour, colour)
    style(die_layer, 0xffffff, 0x000000, solid=False)
    style(macro_layer, 0xffffff, MACRO_COLOUR, solid=False)
    style(pin_layer, PIN_COLOUR, PIN_COLOUR)
    style(text_layer, 0x000000, 0x000000)
    view.max_hier()
    extent = picture.top_cell().dbbox().enlarged(20.0, 20.0)
    view.zoom_box(extent)
    height = int(round(width * extent.height() / extent.width()))
    view.save_image_with_options(path, width, height, 0, 0, 0, extent, False)


def main():
    parser = argparse.ArgumentParser(description="Placed layout with each unit coloured.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=850)
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef or default_lefs())
        drawn = draw(arguments.def_path, lef)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot draw: {error}")
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    render(*drawn, arguments.png, arguments.width)
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        print(f"FAIL  no image written to {arguments.png}")
        sys.exit(1)
    print(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()
