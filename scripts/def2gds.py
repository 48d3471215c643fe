#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, with the kit's cell and SRAM layouts merged in.

The DEF's wires, vias and pins go through the kit's stream layer map. Every cell that the
DEF places is then replaced by the kit's layout of the same name; the run fails when one
has none, or when a cell is left over that nothing places.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream layer map for LEF and DEF")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's layouts of the cells and SRAMs")
    parser.add_argument("--out", required=True)
    parser.add_argument("lef", nargs="+", help="technology LEF first, then the cell LEFs")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.map_file = args.map
    config.dbu = 0.001
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_fills = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"def2gds: {args.def_file} has no cell {args.top}", file=sys.stderr)
        return 1

    # Cells from the LEFs hold only pins and obstructions. Their contents go, so that the
    # kit's layouts fill them. Vias that the DEF reader made stay as they are.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        placed.add(cell.name)
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    errors = 0
    result = db.Layout()
    result.dbu = layout.dbu
    out_top = result.create_cell(args.top)
    out_top.copy_tree(top)
    for cell in result.each_cell():
        if cell.cell_index() != out_top.cell_index() and cell.is_empty() and cell.name in placed:
            print(f"def2gds: cell {cell.name} has no layout in the given GDS files", file=sys.stderr)
            errors += 1
        if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0:
            print(f"def2gds: cell {cell.name} is placed by nothing", file=sys.stderr)
            errors += 1
    if errors:
        return 1
    result.write(args.out)
    count = sum(1 for _ in result.each_cell())
    print(f"def2gds: wrote {args.out} ({count} cells, {len(placed)} from the DEF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
