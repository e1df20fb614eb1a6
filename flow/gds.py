# ------------------------------------------------------------------------------
# gds.py - stream the routed DEF and merge the cell layouts
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
FLOW_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
SRAM_NAMES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
              "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    args = parser.parse_args()

    # Reader set-up
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(KLAYOUT_TECH, "sg13g2.map")
    lefdef.lef_files = [os.path.join(FLOW_PLATFORM, "lef", "sg13g2_tech.lef"),
                        os.path.join(FLOW_PLATFORM, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(SRAM_LEF, name + ".lef") for name in SRAM_NAMES]
    lefdef.read_lef_with_def = False
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_pins = True
    lefdef.produce_via_geometry = True
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top {top.name}, {layout.cells()} cells")

    # The LEF abstracts are emptied and filled from the kit's layouts. Via
    # cells made from the DEF keep their shapes.
    abstract = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and \
                not cell.name.startswith("via"):
            abstract.add(cell.name)
            cell.clear()
    for path in args.cells:
        layout.read(path)
        print(f"merged {path}")

    empty = sorted(name for name in abstract
                   if layout.cell(name) is not None and layout.cell(name).is_empty())
    if empty:
        print("cells without layout: " + " ".join(empty[:20]), file=sys.stderr)
        return 1

    # Only the design's tree is kept, so unused library cells stay out.
    keep = {top.cell_index()} | set(top.called_cells())
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in keep:
            layout.delete_cell(cell_index)

    layout.write(args.gds)
    print(f"wrote {args.gds}: {len(keep)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
