#!/usr/bin/env python3
"""Copy of a GDS with one top port's pin box and label moved sideways."""

import argparse
import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from touch_gds import layer_map  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--metal", required=True)
    parser.add_argument("--offset", type=float, required=True, help="um along x")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = layer_map(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    label_index = layout.find_layer(*layers[args.metal + ".LABEL"])
    pin_index = layout.find_layer(*layers[args.metal + ".PIN"])
    shift = db.Trans(int(round(args.offset / layout.dbu)), 0)

    labels = [shape for shape in top.shapes(label_index).each()
              if shape.is_text() and shape.text.string == args.port]
    if len(labels) != 1:
        sys.exit(f"spoil_gds: {len(labels)} labels {args.port} on {args.metal}")
    point = labels[0].text.trans.disp
    boxes = [shape for shape in top.shapes(pin_index).each() if shape.bbox().contains(point)]
    if len(boxes) != 1:
        sys.exit(f"spoil_gds: {len(boxes)} pin boxes under the label {args.port}")
    labels[0].transform(shift)
    boxes[0].transform(shift)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"moved {args.port} by {args.offset} um")


if __name__ == "__main__":
    main()
