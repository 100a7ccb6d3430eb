import argparse
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--top", help="top cell of both files; without it each file must have exactly one")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def fail(message):
    print(f"xor: {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {path}: {' '.join(cell.name for cell in tops[:5])}")
        top = tops[0]
    layers = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    return layout, top, layers


start = time.time()
first, first_top, first_layers = load(args.first)
second, second_top, second_layers = load(args.second)

if first_top.name != second_top.name:
    fail(f"top cells differ: {first_top.name} and {second_top.name}")
if abs(first.dbu - second.dbu) > 1e-9:
    fail(f"database units differ: {first.dbu} and {second.dbu} um")
for only, path in ((first_layers.keys() - second_layers.keys(), args.first),
                   (second_layers.keys() - first_layers.keys(), args.second)):
    if only:
        fail(f"layers only in {path}: {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(only))}")
print(f"xor: {first_top.name}, {len(first_layers)} layers, read in {time.time() - start:.1f} s")

# both layouts go into one store, which keeps their hierarchy and lets the
# boolean run cell by cell rather than on the flat layout
store = db.DeepShapeStore()
store.threads = args.threads

# texts become small boxes that carry their string as a property, and a
# difference is a box left over by the NOT with equal properties either way
same = db.PropertyConstraint.SamePropertiesConstraint
print(f"{'layer':>8} {'polygons':>8} {'texts':>6}")
differences = 0
for layer, datatype in sorted(first_layers):
    first_index = first_layers[layer, datatype]
    second_index = second_layers[layer, datatype]
    polygons = (db.Region(first_top.begin_shapes_rec(first_index), store)
                ^ db.Region(second_top.begin_shapes_rec(second_index), store)).count()

    first_texts = db.Texts(first_top.begin_shapes_rec(first_index), store).polygons(1, "string")
    second_texts = db.Texts(second_top.begin_shapes_rec(second_index), store).polygons(1, "string")
    texts = first_texts.not_(second_texts, same).count() + second_texts.not_(first_texts, same).count()

    print(f"{layer:>4}/{datatype:<3} {polygons:>8} {texts:>6}")
    differences += polygons + texts

print(f"xor: {time.time() - start:.1f} s")
print(f"xor: {differences} differences on {len(first_layers)} layers")
sys.exit(0 if differences == 0 else 1)
