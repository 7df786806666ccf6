# ===========================================================================
# readback_gds.py  GDS of lkc read back against its LEF abstract
# ===========================================================================

import re
import sys

import klayout.db as kdb

# GDS layer numbers of the routing layers (drawing 0, pin 2, label 25)
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, LABEL = 2, 25
OUTLINE = (189, 4)


def read_lef(path, macro="lkc"):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL  {path} has no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s+SIZE ([-\d.]+) BY ([-\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin.group(1)] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def main(gds_file, lef_file, top="lkc"):
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL  {text}")

    (width, height), pins = read_lef(lef_file)
    layout = kdb.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fault(f"top cells {tops}, expected only {top}")
        return 1
    cell = layout.cell(top)
    units = round(1 / layout.dbu)

    def box_of(rect):
        return kdb.Box(*(round(value * units) for value in rect))

    # Outline from the boundary layer, and how far any shape reaches past it
    outline_layer = layout.find_layer(*OUTLINE)
    outline = cell.bbox_per_layer(outline_layer) if outline_layer is not None else kdb.Box()
    expected = kdb.Box(0, 0, round(width * units), round(height * units))
    if outline != expected:
        fault(f"outline on {OUTLINE[0]}/{OUTLINE[1]} is {outline.to_dtype(layout.dbu)}, "
              f"the LEF size {width} by {height}")
    else:
        print(f"ok    outline on {OUTLINE[0]}/{OUTLINE[1]} equals the LEF size {width} by {height}")

    full = cell.bbox()
    if full != expected:
        reach = {"west": expected.left - full.left, "south": expected.bottom - full.bottom,
                 "east": full.right - expected.right, "north": full.top - expected.top}
        sides = ", ".join(f"{amount / units:.3f} um {side}" for side, amount in reach.items() if amount > 0)
        owners = []
        for index in layout.layer_indexes():
            box = cell.bbox_per_layer(index)
            if not box.empty() and not box.inside(expected):
                owners.append(str(layout.get_info(index)))
        print(f"note  top cell box {full.to_dtype(layout.dbu)} reaches past the outline by {sides}, "
              f"on layers {' '.join(owners)}")

    # Every LEF pin shape as a pin shape with its label on the same layer
    checked = 0
    for name, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            number = LAYERS.get(layer)
            pin_index = layout.find_layer(number, PIN) if number else None
            label_index = layout.find_layer(number, LABEL) if number else None
            if pin_index is None or label_index is None:
                fault(f"pin {name}: no pin or label layer for {layer} in the GDS")
                continue
            target = box_of(rect)
            region = kdb.Region(cell.begin_shapes_rec_overlapping(pin_index, target))
            if not any(polygon.bbox() == target for polygon in region.each()):
                fault(f"pin {name}: no {layer} pin shape at {rect}")
                continue
            labels = [shape.text.string for shape in
                      cell.shapes(label_index).each_overlapping(target) if shape.is_text()]
            if name not in labels:
                fault(f"pin {name}: no label on {layer} at {rect}, found {labels[:3]}")
                continue
            checked += 1
    print(f"ok    {checked} pin shapes of {len(pins)} LEF pins found with their labels")

    if faults:
        print(f"read-back gds failed with {len(faults)} faults")
        return 1
    print("read-back gds passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
