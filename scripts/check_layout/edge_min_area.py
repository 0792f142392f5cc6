import argparse
import os
import sys

import klayout.db as kdb


def finish(passed, figure, reason=""):
    if passed:
        print(f"PASS edge_min_area: {figure}")
    else:
        print(f"FAIL edge_min_area: {figure} ({reason})")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cell", default="drx_rx")
parser.add_argument("--layer", default="50/0")
parser.add_argument("--min-area", type=float, default=0.144)
parser.add_argument("--band", type=float, default=10.0)
parser.add_argument("--report")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    finish(False, "no figure", f"cannot read {args.gds}")
layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
layer = layout.find_layer(*[int(field) for field in args.layer.split("/")])
if layer is None:
    finish(False, "no figure", f"no layer {args.layer} in {args.gds}")

# a ring inside each partition's edge, where the top's wires meet the partition's
band = int(round(args.band / layout.dbu))
rings = kdb.Region()
partitions = 0
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name != args.cell:
        continue
    box = instance.bbox()
    rings.insert(kdb.Region(box) - kdb.Region(box.enlarged(-band, -band)))
    partitions += 1
if partitions == 0:
    finish(False, "no figure", f"no instance of {args.cell} in {top.name}")

# whole polygons of the flattened layer that reach into a ring
metal = kdb.Region(top.begin_shapes_rec(layer)).merged()
limit = int(round(args.min_area / layout.dbu ** 2))
small = metal.interacting(rings).with_area(0, limit, False)

lines = [f"{polygon.to_dtype(layout.dbu)} area {polygon.area() * layout.dbu ** 2:.4f} um2" for polygon in small.each()]
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + ("\n" if lines else ""))
for line in lines[:20]:
    print(line)
figure = f"{small.count()} polygons on {args.layer} under {args.min_area} um2 within {args.band} um of {partitions} partition edges"
finish(small.count() == 0, figure, "min area")
