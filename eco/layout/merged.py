import hashlib
import sys

import pya

PARTITION = "drx_rx"
INSTANCES = 4


# the cell's own shapes by layer and its child instances, each as text, in one digest
def cell_digest(layout, cell):
    digest = hashlib.sha256()
    shapes = 0
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        texts = sorted(str(shape) for shape in cell.shapes(layer).each())
        if texts:
            digest.update(f"{layout.get_info(layer)} {len(texts)}\n".encode())
            digest.update("\n".join(texts).encode())
            shapes += len(texts)
    children = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.size()}" for inst in cell.each_inst())
    digest.update("\n".join(children).encode())
    return digest.hexdigest(), shapes, len(children)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL merged: cannot read {path}: {error}")
        sys.exit(1)
    return layout


top_layout = read(top_gds)  # noqa: F821 - set by klayout -rd
partition_layout = read(partition_gds)  # noqa: F821

failures = 0
top = top_layout.cell("drx_top")
placed = top_layout.cell(PARTITION)
source = partition_layout.cell(PARTITION)
if top is None or placed is None or source is None:
    print(f"FAIL merged: no drx_top with a {PARTITION} cell in {top_gds}, or no {PARTITION} in {partition_gds}")  # noqa: F821
    sys.exit(1)

count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == placed.cell_index())
if count != INSTANCES:
    print(f"FAIL merged: {count} instances of {PARTITION} in the top, against {INSTANCES}")
    failures += 1

placed_digest, placed_shapes, placed_children = cell_digest(top_layout, placed)
source_digest, source_shapes, source_children = cell_digest(partition_layout, source)
if placed_digest != source_digest:
    print(f"FAIL merged: {PARTITION} in the top ({placed_shapes} shapes, {placed_children} instances) differs from "
          f"{partition_gds} ({source_shapes} shapes, {source_children} instances)")  # noqa: F821
    failures += 1

if failures:
    sys.exit(1)
print(f"PASS merged: {count} instances of {PARTITION} hold the layout of {partition_gds} "  # noqa: F821
      f"({source_shapes} shapes, {source_children} instances, sha256 {source_digest[:16]})")
