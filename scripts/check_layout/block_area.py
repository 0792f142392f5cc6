import argparse
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.rdb as krdb

METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
WINDOW_UM = 10.0


def finish(passed, figure, reason=""):
    if passed:
        print(f"PASS block_area: {figure}")
    else:
        print(f"FAIL block_area: {figure} ({reason})")
    sys.exit(0 if passed else 1)


def area_rules(decks):
    # minimum-area rules as the kit's decks state them, e.g. output("M4.d", "Min. Metal4 area (µm²) = 0.144")
    rules = {}
    for deck in decks:
        with open(deck, encoding="utf-8") as stream:
            for rule, metal, limit in re.findall(r'output\("(\w+\.\w+)",\s*"Min\. (\w+) area \(µm²\) = ([\d.]+)"\)', stream.read()):
                rules[rule] = (metal, float(limit))
    return rules


def markers(reports):
    found = []
    for path in reports:
        database = krdb.ReportDatabase("")
        database.load(path)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name().strip("'")
            boxes = [value.polygon().bbox() if value.is_polygon() else value.box() if value.is_box() else None
                     for value in item.each_value()]
            if not boxes or any(box is None for box in boxes):
                finish(False, "no figure", f"a marker of {rule} in {path} has no shape")
            found.append((rule, boxes[0], os.path.basename(path)))
    return found


def merged_area(layout, top, layer, box):
    # every shape of the metal around the marker, through the whole hierarchy and without its properties, so that
    # a wire that carries its net's name merges with the vias beside it as it does on the wafer
    window = box.enlarged(kdb.DVector(WINDOW_UM, WINDOW_UM)).to_itype(layout.dbu)
    metal = kdb.Region()
    shapes = top.begin_shapes_rec_touching(layer, window)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            metal.insert(shape.polygon.transformed(shapes.trans()))
        shapes.next()
    spot = kdb.Region(box.to_itype(layout.dbu))
    touching = (metal.merged() & kdb.Region(window)).interacting(spot)
    return sum(polygon.area() for polygon in touching.each()) * layout.dbu ** 2


def inside_block(layout, top, block, box):
    cell = layout.cell(block)
    outline = cell.dbbox()
    for instance in top.each_inst():
        if instance.cell.cell_index() != cell.cell_index():
            continue
        if (instance.dcplx_trans * outline).contains(box.center()):
            return instance
    return None


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("drc", help="the sign-off run's drc folder: its decks and marker databases")
parser.add_argument("--block", required=True)
arguments = parser.parse_args()

decks = sorted(glob.glob(os.path.join(arguments.drc, "*.drc")))
reports = sorted(glob.glob(os.path.join(arguments.drc, "*.lyrdb")))
if not os.path.exists(arguments.gds):
    finish(False, "no figure", f"{arguments.gds} does not exist")
if not decks or not reports:
    finish(False, "no figure", f"no decks or marker databases in {arguments.drc}")
rules = area_rules(decks)
if not rules:
    finish(False, "no figure", f"no minimum-area rule found in the decks of {arguments.drc}")

layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    finish(False, "no figure", f"{len(tops)} top cells in {arguments.gds}")
top = tops[0]
if not layout.has_cell(arguments.block):
    finish(False, "no figure", f"no cell {arguments.block} in {arguments.gds}")

found = markers(reports)
lines, failures, smallest = [], [], None
for rule, box, report in found:
    where = f"{rule} at {box.left:.3f} {box.bottom:.3f} ({report})"
    if rule not in rules:
        failures.append(f"{where} is not a minimum-area rule")
        continue
    metal, limit = rules[rule]
    instance = inside_block(layout, top, arguments.block, box)
    if instance is None:
        failures.append(f"{where} lies outside every {arguments.block}")
        continue
    layer = layout.find_layer(*METALS[metal])
    area = merged_area(layout, top, layer, box)
    smallest = area if smallest is None else min(smallest, area)
    lines.append(f"{where} in {instance.cell.name} at {instance.dcplx_trans.disp}: {metal} {area:.4f} um2 merged, limit {limit}")
    if area < limit - 1e-9:
        failures.append(f"{where}: {metal} {area:.4f} um2 merged, under {limit}")

for line in lines:
    print(line)
if failures:
    finish(False, f"{len(failures)} of {len(found)} markers stand", "; ".join(failures[:5]))
if not found:
    finish(True, "no marker in the decks' reports")
finish(True, f"{len(found)} minimum-area markers inside {arguments.block}, each on metal of {smallest:.4f} um2 or more once merged")
