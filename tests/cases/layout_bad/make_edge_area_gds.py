import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("edge_bad")
partition = layout.create_cell("drx_rx")
via = layout.create_cell("via_m4")
metal = layout.layer(50, 0)
boundary = layout.layer(189, 4)

partition.shapes(boundary).insert(kdb.DBox(0, 0, 100, 100))
via.shapes(metal).insert(kdb.DBox(0, 0, 0.21, 0.29))

# a wire with its via: 0.15 um2 together
partition.shapes(metal).insert(kdb.DBox(10, 95.1, 10.2, 95.67))
partition.insert(kdb.DCellInstArray(via.cell_index(), kdb.DTrans(kdb.DVector(9.995, 94.955))))

# the same wire alone: 0.114 um2, the one violation
partition.shapes(metal).insert(kdb.DBox(20, 95.1, 20.2, 95.67))

# a small piece deep inside, out of the band
partition.shapes(metal).insert(kdb.DBox(50, 50, 50.2, 50.2))

top.insert(kdb.DCellInstArray(partition.cell_index(), kdb.DTrans(kdb.DVector(20, 20))))
layout.write(sys.argv[1])
