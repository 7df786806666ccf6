# ===========================================================================
# layout_image.py  small layout picture of a placed or routed lkc
# ===========================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# An optional third argument lists nets whose wires are marked
marked_nets = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as text:
        marked_nets = {line.strip() for line in text if line.strip()}
    if not marked_nets:
        sys.exit(f"{sys.argv[3]} names no net")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
# Cells take their outlines from the LEF, or instances come out empty
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
if marked_nets:
    lefdef.produce_net_names = True
    lefdef.net_property_name = "net"
options.lefdef_config = lefdef

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Redraw as plain boxes: the die, cells, macros, the top straps and pins
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("lkc")
styles = {
    "die":    (picture.layer(1, 0), 0xf4f4f4, 0xa0a0a0),
    "cells":  (picture.layer(2, 0), 0x9aa7b8, 0x9aa7b8),
    "macros": (picture.layer(3, 0), 0x2f5d8a, 0x1c3a57),
    "metal5": (picture.layer(6, 0), 0x7fb069, 0x7fb069),
    "straps": (picture.layer(4, 0), 0xe08a2e, 0xe08a2e),
    "pins":   (picture.layer(5, 0), 0xd01010, 0xd01010),
    "marked": (picture.layer(7, 0), 0xc000c0, 0xc000c0),
}

canvas.shapes(styles["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith(("VIA", "sg13g2_fill")):
        continue
    kind = "macros" if instance.cell.name.startswith("RM_IHPSG13") else "cells"
    canvas.shapes(styles[kind][0]).insert(instance.bbox())

# Signal pins are found by their labels, since the supply pins share layers,
# and are drawn 8 um wide so that they show at this scale
for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name == "TopMetal1":
        for shape in top.shapes(index).each():
            canvas.shapes(styles["straps"][0]).insert(shape.bbox())
    elif name == "Metal5":
        # Signal wires only: the supply straps are the wide shapes
        for shape in top.shapes(index).each():
            if shape.bbox().height() < 1000 or shape.bbox().width() < 1000:
                canvas.shapes(styles["metal5"][0]).insert(shape.bbox())
    elif name.endswith(".LABEL"):
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
                canvas.shapes(styles["pins"][0]).insert(shape.bbox().enlarged(4000, 4000))

# Marked wires are drawn 3 um wider on each side, so that they show at
# this scale
found = set()
if marked_nets:
    for index in placed.layer_indexes():
        name = placed.get_info(index).name
        if not name.startswith("Metal") or name.endswith((".PIN", ".LABEL")):
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in marked_nets:
                found.add(net)
                canvas.shapes(styles["marked"][0]).insert(shape.bbox().enlarged(3000, 3000))
    missing = marked_nets - found
    if missing:
        sys.exit(f"no wire found for {len(missing)} marked nets: {' '.join(sorted(missing))}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, fill, frame in styles.values():
    info = picture.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 520)
