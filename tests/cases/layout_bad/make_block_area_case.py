import os
import sys

import klayout.db as kdb
import klayout.rdb as krdb

# a partition cell with two Metal4 patches of 0.114 um2 that carry their net's name: one overlaps a via's Metal4
# (0.146 um2 once merged), the other stands alone
folder, case = sys.argv[1], sys.argv[2]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
block = layout.create_cell("drx_rx")
via = layout.create_cell("VIA_Via4_YX")
metal4 = layout.layer(50, 0)
via.shapes(metal4).insert(kdb.DBox(-0.105, -0.145, 0.105, 0.145))
block.shapes(layout.layer(189, 4)).insert(kdb.DBox(0, 0, 100, 100))

name = layout.properties_id([(1, "cfg_addr[4]")])
block.shapes(metal4).insert(kdb.Box(10220, 10860, 10420, 11430), name)
block.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans(kdb.DVector(10.32, 10.86))))
block.shapes(metal4).insert(kdb.Box(50220, 50860, 50420, 51430), name)
top.insert(kdb.DCellInstArray(block.cell_index(), kdb.DTrans(kdb.DVector(20, 20))))
layout.write(os.path.join(folder, "top.gds"))

with open(os.path.join(folder, "drc", "extra5.drc"), "w", encoding="utf-8") as stream:
    stream.write('end.().output("M4.d", "Min. Metal4 area (µm²) = 0.144")\n')
report = krdb.ReportDatabase("markers")
category = report.create_category("'M4.d'")
cell = report.create_cell("top")
spot = {"good": (30.22, 30.86, 30.42, 31.43), "bad": (70.22, 70.86, 70.42, 71.43)}[case]
item = report.create_item(cell.rdb_id(), category.rdb_id())
item.add_value(kdb.DPolygon(kdb.DBox(*spot)))
report.save(os.path.join(folder, "drc", "extra5.lyrdb"))
