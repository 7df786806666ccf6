#!/usr/bin/env python3
# ===========================================================================
# duplicate_shapes.py  rectangles drawn twice in a GDS
# ===========================================================================

import collections
import sys

import klayout.db as kdb


def main(gds_file):
    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.top_cell()

    # Rectangles by cell, layer and box
    seen = collections.Counter()
    for cell in layout.each_cell():
        for layer_index in layout.layer_indexes():
            for shape in cell.shapes(layer_index).each():
                if shape.is_box():
                    box = shape.box
                elif shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                    polygon = shape.polygon
                    if not polygon.is_box():
                        continue
                    box = polygon.bbox()
                else:
                    continue
                seen[(cell.cell_index(), layer_index, box.left, box.bottom, box.right, box.top)] += 1

    # Copies beyond the first, in the top cell and in the cell layouts
    # that it places
    rectangles = collections.Counter()
    top_copies = collections.Counter()
    cell_copies = collections.Counter()
    for (cell_index, layer_index, *_), count in seen.items():
        name = f"{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}"
        if cell_index == top.cell_index():
            rectangles[name] += count
            top_copies[name] += count - 1
        else:
            cell_copies[name] += count - 1

    print(f"{gds_file}, top cell {top.name}")
    print(f"{'layer':<8} {'rectangles':>11} {'duplicates':>11} {'in cells':>9}")
    for name in sorted(set(rectangles) | set(cell_copies), key=lambda text: tuple(map(int, text.split("/")))):
        print(f"{name:<8} {rectangles[name]:>11} {top_copies[name]:>11} {cell_copies[name]:>9}")
    print(f"{'total':<8} {sum(rectangles.values()):>11} {sum(top_copies.values()):>11} {sum(cell_copies.values()):>9}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: duplicate_shapes.py FILE.gds")
    sys.exit(main(sys.argv[1]))
