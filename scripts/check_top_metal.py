#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_layers(layer_properties, name):
    """GDS layer and datatype of every purpose of the named layer in the kit's layer properties."""
    found = set()
    for properties in ElementTree.parse(layer_properties).getroot().iter("properties"):
        label = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        if label.split(".")[0] != name:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        found.add((int(layer), int(datatype or 0)))
    return found


def write_sample(path, layer, datatype):
    """One small shape on the layer inside an otherwise empty top cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top_metal_sample")
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 10000, 2000))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--write-sample", action="store_true",
                        help="first write a GDS with one shape on the layer to the given path")
    arguments = parser.parse_args()

    pairs = kit_layers(arguments.layer_properties, arguments.layer)
    numbers = {layer for layer, _ in pairs}
    if len(numbers) != 1:
        print(f"TOP METAL FAIL: {arguments.layer} has GDS layers {sorted(numbers)} in {arguments.layer_properties}")
        return 1
    number = numbers.pop()
    if arguments.write_sample:
        write_sample(arguments.gds, number, min(datatype for _, datatype in pairs))

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if not tops:
        print(f"TOP METAL FAIL: {arguments.gds} has no top cell")
        return 1

    # Every datatype of the layer counts, pins, labels and fill included, and every level of the hierarchy.
    shapes = 0
    places = []
    for info in layout.layer_infos():
        if info.layer != number:
            continue
        index = layout.find_layer(info)
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                if len(places) < 10:
                    box = iterator.shape().bbox().transformed(iterator.trans())
                    places.append(f"{info.layer}/{info.datatype} in {layout.cell(iterator.cell_index()).name} at "
                                  f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
                                  f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
                iterator.next()

    print(f"{arguments.gds}, top cell {', '.join(top.name for top in tops)}, GDS layer {number}")
    print(f"{arguments.layer} shapes: {shapes}")
    for place in places:
        print(f"  {place}")
    if shapes:
        print("TOP METAL FAIL")
        return 1
    print("TOP METAL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
