#!/usr/bin/env python3
"""Write a damaged copy of a hand-off GDS, for showing its read-back failing."""

import argparse
import sys

import klayout.db as db

from handoff_gds import InputError, read_layer_map


def remove_instance(layout, top, name):
    if not layout.has_cell(name):
        raise InputError(f"no cell {name}")
    parents = list(layout.cell(name).each_parent_inst())
    if not parents:
        raise InputError(f"{name} is not placed")
    # Prefer an instance in the top cell, so the damage shows at this level
    parents.sort(key=lambda parent: parent.parent_cell_index() != top.cell_index())
    instance = parents[0].child_inst()
    parent = layout.cell(parents[0].parent_cell_index())
    print(f"removed one {name} instance at {instance.dcell_inst.trans} from {parent.name}")
    instance.delete()


def pin_shape(layout, top, layer_map, pin):
    for key, (layer, datatype) in layer_map.items():
        if not key.endswith(".LABEL"):
            continue
        metal = key[: -len(".LABEL")]
        label_layer = layout.find_layer(layer, datatype)
        pin_key = f"{metal}.PIN"
        if label_layer is None or pin_key not in layer_map:
            continue
        pin_layer = layout.find_layer(*layer_map[pin_key])
        if pin_layer is None:
            continue
        for text in top.shapes(label_layer).each(db.Shapes.STexts):
            if text.text_string != pin:
                continue
            point = text.text.position()
            for shape in top.shapes(pin_layer).each_touching(db.Box(point, point)):
                return shape, pin_key
    raise InputError(f"no pin shape under a label '{pin}' in {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-instance", metavar="CELL")
    parser.add_argument("--remove-pin-shape", metavar="PIN")
    parser.add_argument("--move-pin-shape", metavar="PIN")
    parser.add_argument("--distance", type=float, default=1.0, help="um along x for --move-pin-shape")
    parser.add_argument("--rename-top", metavar="NAME")
    parser.add_argument("--layer-map", help="needed for the pin options")
    args = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{args.gds}: {len(tops)} top cells")
        top = tops[0]

        if args.remove_instance:
            remove_instance(layout, top, args.remove_instance)

        for pin, move in ((args.remove_pin_shape, False), (args.move_pin_shape, True)):
            if not pin:
                continue
            if not args.layer_map:
                raise InputError("the pin options need --layer-map")
            shape, pin_key = pin_shape(layout, top, read_layer_map(args.layer_map), pin)
            if move:
                shape.transform(db.DTrans(args.distance, 0.0))
                print(f"moved the {pin_key} shape of {pin} by {args.distance} um, now {shape.dbbox()}")
            else:
                print(f"removed the {pin_key} shape of {pin} at {shape.dbbox()}")
                shape.delete()

        if args.rename_top:
            print(f"renamed top cell {top.name} to {args.rename_top}")
            top.name = args.rename_top

        layout.write(args.out)
    except (InputError, OSError, RuntimeError) as error:
        print(f"error: {error}")
        return 1
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
