"""Compares two GDS files of the block layer by layer and lists every layer that differs.

Exit 1 when a file can't be read, the top cells or outlines differ, or a layer outside --allowed
differs; exit 0 otherwise, whether or not allowed layers differ.
"""

import argparse
import multiprocessing
import sys

import klayout.db as db

# mask layers of the kit by GDS layer number, for the report
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 14: "pSD", 19: "Via1", 10: "Metal2",
         29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
         126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 31: "NWell", 46: "PWell", 189: "prBoundary",
         63: "TEXT", 148: "SalBlock", 235: "EXTBlock", 160: "HeatTrans"}

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may differ")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL {path} can't be read: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


before, before_top = load(arguments.before)
after, after_top = load(arguments.after)
failed = False
if before_top.name != after_top.name:
    print(f"FAIL top cells {before_top.name} and {after_top.name}")
    failed = True
if before_top.bbox() != after_top.bbox():
    print(f"FAIL outlines {before_top.bbox()} and {after_top.bbox()}")
    failed = True

layers = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True


# one shape store a worker, reused for all its layers
store = None


def compare(key):
    global store
    if store is None:
        store = db.DeepShapeStore()
    regions = []
    counts = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            counts.append(0)
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        texts = db.Texts(top.begin_shapes_rec(index), store)
        regions.append(region)
        counts.append(region.count() + texts.count())
    return counts, (regions[0] ^ regions[1]).count()


# The layers go to worker processes forked after both files are read, since one XOR runs on a
# single core and a process shares the loaded layouts without reading them again.
with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    results = pool.map(compare, sorted(layers), chunksize=1)

print(f"{'layer':>14s} {'shapes before':>14s} {'shapes after':>13s} {'differing':>10s}")
changed = []
for (layer, datatype), (counts, differing) in zip(sorted(layers), results):
    if differing == 0 and counts[0] == counts[1]:
        continue
    name = f"{NAMES.get(layer, str(layer))}.{datatype}"
    changed.append(name)
    allowed = NAMES.get(layer, str(layer)) in arguments.allowed
    print(f"{name:>14s} {counts[0]:14d} {counts[1]:13d} {differing:10d}{'' if allowed else '  not allowed'}")
    if not allowed:
        failed = True

print(f"{len(changed)} of {len(layers)} layers differ: {' '.join(changed) if changed else 'none'}")
if failed:
    print("FAIL")
    sys.exit(1)
print("PASS")
