#!/usr/bin/env python3
"""Abutted top ports against the partition pins in the merged GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_map(technology_path):
    # NAME.PIN and NAME.LABEL of the kit's layer map, as (layer, datatype)
    with open(technology_path) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    return layers


def pin_boxes(layout, cell, layers, metal):
    # Each labelled pin box of a cell on one metal, by its label
    label_index = layout.find_layer(*layers[metal + ".LABEL"])
    pin_index = layout.find_layer(*layers[metal + ".PIN"])
    boxes = []
    if pin_index is not None:
        boxes = [shape.bbox() for shape in cell.shapes(pin_index).each()]
    found = {}
    if label_index is None:
        return found
    for shape in cell.shapes(label_index).each():
        if not shape.is_text():
            continue
        point = shape.text.trans.disp
        for box in boxes:
            if box.contains(point):
                found.setdefault(shape.text.string, []).append(box)
    return found


def contact(a, b):
    # overlap (shared area), abut (a shared edge of some length) or apart
    dx = min(a.right, b.right) - max(a.left, b.left)
    dy = min(a.top, b.top) - max(a.bottom, b.bottom)
    if dx > 0 and dy > 0:
        return "overlap"
    if (dx == 0 and dy > 0) or (dy == 0 and dx > 0):
        return "abut"
    return "apart"


def microns(layout, box):
    return "%.3f,%.3f,%.3f,%.3f" % (box.left * layout.dbu, box.bottom * layout.dbu,
                                    box.right * layout.dbu, box.top * layout.dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the top's GDS, merged with the partition's")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--table", required=True, help="abutted pins found in the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.tech, args.table):
        if not os.path.isfile(path):
            sys.exit(f"touch_gds: missing input {path}")

    pairs = []
    complete = False
    with open(args.table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin":
                pairs.append(fields)
            elif fields[0].startswith("complete"):
                complete = True
            elif not fields[0].startswith("#"):
                sys.exit(f"touch_gds: unparsed line of {args.table}: {line.strip()}")
    if not complete or not pairs:
        sys.exit(f"touch_gds: {args.table} is incomplete or empty")

    layers = layer_map(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    partition = layout.cell(args.partition)
    if top is None or partition is None:
        sys.exit(f"touch_gds: {args.gds} holds no cell {args.top} or {args.partition}")
    if partition.is_empty() or partition.bbox().empty():
        sys.exit(f"touch_gds: the partition cell {args.partition} is empty, so the GDS was not merged")
    placements = [inst.trans for inst in top.each_inst() if inst.cell_index == partition.cell_index()]
    if not placements:
        sys.exit(f"touch_gds: no placement of {args.partition} in {args.top}")

    # Pin boxes of the top, and of every partition copy in the top's frame
    metals = sorted({pair[6].split(":")[0] for pair in pairs if ":" in pair[6]})
    top_pins = {}
    copy_pins = {}
    for metal in metals:
        if metal + ".PIN" not in layers:
            sys.exit(f"touch_gds: no pin layer for {metal} in {args.tech}")
        top_pins[metal] = pin_boxes(layout, top, layers, metal)
        copy_pins[metal] = {}
        for name, boxes in pin_boxes(layout, partition, layers, metal).items():
            copy_pins[metal][name] = [box.transformed(trans) for trans in placements for box in boxes]

    counts = {}
    with open(args.out, "w") as out:
        out.write(f"# inputs {args.gds} {args.table}\n")
        for fields in pairs:
            net, port, pin, direction, edge, port_shape, pin_shape, result = fields[1:9]
            if ":" not in pin_shape:
                found = "not_in_def"
                out.write("\t".join(["pin", net, port, pin, "-", "-", "-", found]) + "\n")
                counts[found] = counts.get(found, 0) + 1
                continue
            metal, coordinates = pin_shape.split(":")
            expected = [float(value) for value in coordinates.split(",")]
            partition_pin = pin.split("/", 1)[1]
            port_boxes = top_pins[metal].get(port, [])
            # The copy's pin box that the DEF places there, which names the copy
            pin_boxes_here = [box for box in copy_pins[metal].get(partition_pin, [])
                              if all(abs(a - b) < 0.0005 for a, b in
                                     zip(expected, [box.left * layout.dbu, box.bottom * layout.dbu,
                                                    box.right * layout.dbu, box.top * layout.dbu]))]
            if not port_boxes:
                found = "no_port_shape"
            elif not pin_boxes_here:
                found = "no_pin_shape"
            else:
                found = "apart"
                for port_box in port_boxes:
                    for pin_box in pin_boxes_here:
                        kind = contact(port_box, pin_box)
                        if kind == "overlap" or (kind == "abut" and found == "apart"):
                            found = kind
            port_text = microns(layout, port_boxes[0]) if port_boxes else "-"
            pin_text = microns(layout, pin_boxes_here[0]) if pin_boxes_here else "-"
            out.write("\t".join(["pin", net, port, pin, metal, port_text, pin_text, found]) + "\n")
            counts[found] = counts.get(found, 0) + 1
        out.write(f"complete {len(placements)} copies\n")
    for found, count in sorted(counts.items()):
        print(f"touch_gds {found} {count}")


if __name__ == "__main__":
    main()
