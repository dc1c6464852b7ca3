# =============================================================================
# stream.py - final GDS from the routed DEF and the kit's cells
# =============================================================================

import os
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
TOP = "frltx"

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
CELL_GDS = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
SRAMS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_256x34"]


def main(def_path, gds_path):
    # -------------------------------------------------------------------------
    # Routed design
    # -------------------------------------------------------------------------

    # The DEF is read with the platform's layer map. Cells are left as empty
    # stand-ins named after their LEF macros, and the kit's GDS fills them.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")] \
        + [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS] \
        + [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in SRAMS]
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)

    # -------------------------------------------------------------------------
    # Cell layouts
    # -------------------------------------------------------------------------

    for name in CELL_GDS:
        layout.read(os.path.join(PLATFORM, "gds", name))

    # Cells of the kit's files that the design does not place are removed, so
    # that the design's cell is the only top cell.
    for cell in list(layout.top_cells()):
        if cell.name != TOP:
            cell.prune_cell()

    # -------------------------------------------------------------------------
    # Checks
    # -------------------------------------------------------------------------

    top = layout.cell(TOP)
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.bbox().empty():
            empty.add(cell.name)
    missing = sorted(empty - set(SRAMS))
    if missing:
        sys.exit(f"cells without a layout: {', '.join(missing)}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"top cells: {', '.join(cell.name for cell in layout.top_cells())}")

    layout.write(gds_path)
    print(f"{gds_path} written, SRAMs left as black boxes: {', '.join(sorted(empty))}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
