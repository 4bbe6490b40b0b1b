#!/usr/bin/env python3
"""Draw a placed DEF as a PNG with macros, taps, pins, and flops coloured by unit."""

import argparse
import collections
import os

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
OTHER = 0x7f7f7f


def unit_of(name):
    # only flops keep their hierarchy through synthesis, so other cells count as plain logic
    parts = name.replace("\\", "").replace("/", ".").split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:2] if len(parts) > 2 else parts[:1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    placed = db.Layout()
    placed.read(args.def_file, options)
    top = placed.top_cell()

    # Boxes by kind
    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell("placement")
    die_layer = picture.layer(1, 0, "die")
    macro_layer = picture.layer(2, 0, "macros")
    tap_layer = picture.layer(3, 0, "taps")
    pin_layer = picture.layer(4, 0, "pins")
    text_layer = picture.layer(5, 0, "labels")
    canvas.shapes(die_layer).insert(top.bbox())

    boxes = collections.defaultdict(list)
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        master = instance.cell.name
        box = instance.bbox()
        if master.startswith("fakeram"):
            canvas.shapes(macro_layer).insert(box)
            canvas.shapes(text_layer).insert(db.Text(instance.cell.name, db.Trans(box.center())))
        elif master.startswith("TAPCELL"):
            canvas.shapes(tap_layer).insert(box)
        else:
            boxes[unit_of(name)].append(box)

    logic = boxes.pop(None, [])

    for layer_info in placed.layer_infos():
        if layer_info.name.endswith(".PIN") and layer_info.name not in ("M8.PIN", "M9.PIN"):
            for shape in top.shapes(placed.layer(layer_info)).each():
                canvas.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))

    # Largest units get their own colour
    ranked = sorted(boxes, key=lambda unit: -len(boxes[unit]))
    logic_layer = picture.layer(9, 0, "logic")
    for box in logic:
        canvas.shapes(logic_layer).insert(box)
    print(f"logic: {len(logic)} cells, colour d0d0d0")
    unit_layers = {}
    for number, unit in enumerate(ranked):
        layer = picture.layer(10 + number, 0, unit)
        unit_layers[unit] = (layer, COLOURS[number] if number < len(COLOURS) else OTHER)
        for box in boxes[unit]:
            canvas.shapes(layer).insert(box)
        print(f"{unit}: {len(boxes[unit])} cells, colour {unit_layers[unit][1]:06x}")

    drawing = os.path.splitext(args.png)[0] + ".gds"
    picture.write(drawing)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(drawing, False)

    def show(layer, colour, dither=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    show(die_layer, 0xffffff)
    show(logic_layer, 0xd0d0d0)
    for unit in reversed(ranked):
        layer, colour = unit_layers[unit]
        show(layer, colour)
    show(tap_layer, 0x404040)
    show(macro_layer, 0x303030, dither=2)
    show(pin_layer, 0xff0000)
    show(text_layer, 0xffffff)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * top.bbox().height() / top.bbox().width())
    view.save_image(args.png, args.width, height)
    print(f"wrote {os.path.abspath(args.png)}")


if __name__ == "__main__":
    main()
