import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--layer", default="20/0")
parser.add_argument("--shift-nm", type=float, default=100)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
layer, datatype = (int(number) for number in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"gds shift: no layer {args.layer} in {args.source}")

# the first wire or box of the top cell on that layer
shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
if not shapes:
    sys.exit(f"gds shift: no shape on {args.layer} in {top.name}")
shape = shapes[0]
shift = db.Trans(db.Vector(round(args.shift_nm / 1000 / layout.dbu), 0))
print(f"gds shift: {top.name} {args.layer} {shape.dbbox()} moved {args.shift_nm} nm east")
shape.transform(shift)

layout.write(args.copy)
