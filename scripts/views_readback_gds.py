import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"views_readback_gds: FAIL: top cells {tops}, expected only {args.top}")
    top = layout.top_cell()
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes()
                    if not top.begin_shapes_rec(index).at_end())
    if not layers:
        sys.exit(f"views_readback_gds: FAIL: {args.top} holds no shapes")
    with open(args.out, "w") as out:
        out.write(f"gds: {args.gds.split('/')[-1]} read by KLayout {db.__version__}: top cell {args.top}, "
                  f"{layout.cells()} cells, {len(layers)} layers with shapes\n")
        out.write("gds: layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers) + "\n")


if __name__ == "__main__":
    main()
