#!/usr/bin/env python3

import argparse
import sys

import klayout.db as kdb

# Writes a copy of a macro's GDS with one extra wire that ends at a given distance from the east
# die edge, as a bad input for scripts/abutment.py. Its mirror image ends at the same distance
# on the other side of the seam.
parser = argparse.ArgumentParser(description="Copy a GDS with a wire drawn towards the east die edge.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="40/0", help="layer/datatype (default M4)")
parser.add_argument("--y", type=float, required=True, help="centre line of the wire in um")
parser.add_argument("--width", type=float, default=0.024)
parser.add_argument("--length", type=float, default=0.5)
parser.add_argument("--distance", type=float, default=0.0, help="um left between the wire's end and the east edge")
parser.add_argument("--net", help="net name given to the wire as property 1, as the stream-out names routed shapes")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
top = layout.top_cell()
outline = layout.find_layer(235, 0)
if outline is None or top.shapes(outline).is_empty():
    sys.exit(f"{args.source} has no die outline on 235/0")
east = kdb.Region(top.shapes(outline)).bbox().right * layout.dbu

number, datatype = (int(value) for value in args.layer.split("/"))
end = east - args.distance
wire = kdb.DBox(end - args.length, args.y - args.width / 2, end, args.y + args.width / 2)
shape = top.shapes(layout.layer(number, datatype)).insert(wire)
if args.net:
    shape.set_property(1, args.net)
layout.write(args.target)
print(f"{args.target}: {args.layer} wire {wire} of net {args.net} in {top.name}, {args.distance} um from the east edge at {east}")
