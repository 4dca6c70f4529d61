"""Stream a DEF to GDS with KLayout, merging the kit cells and macros."""
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: stream_gds.py DEF OUT.gds TOP LEF[,LEF...] GDS[,GDS...]")
    def_file, out_file, top_name, lefs, gds_files = sys.argv[1:6]

    tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
    tech = db.Technology()
    tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(tech_dir, "sg13g2.map")
    config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
    config.read_lef_with_def = False

    # DEF WITH LEF ABSTRACTS
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"error: no cell {top_name} in {def_file}")

    # EMPTY ABSTRACTS, VIAS KEPT
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    for path in gds_files.split(","):
        layout.read(path)

    # TOP CELL ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(top)

    errors = 0
    allowed_empty = "RM_IHPSG13_"
    for cell in result.each_cell():
        if cell.is_empty() and not (cell.name.startswith(allowed_empty) and "BITKIT" in cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.name != top_name:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    result.write(out_file)
    print(f"wrote {out_file}, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
