#!/usr/bin/env python3
# ============================================================================
# handoff_unmerged_top.py : top GDS whose partitions are bare outlines
# ============================================================================
# The hand-off GDS check must fail on this layout, as it would on a top
# written without the partitions' GDS merged in.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
outline = layout.layer(235, 0)

partitions = {"mcs_qsched": (143.3, 102.6), "mcs_frontend": (91.04, 102.6)}
cells = {}
for name, (width, height) in partitions.items():
    cells[name] = layout.create_cell(name)
    cells[name].shapes(outline).insert(db.DBox(0, 0, width, height))

top = layout.create_cell("mcs_top")
x = 2.0
for name in ["mcs_qsched", "mcs_qsched", "mcs_frontend", "mcs_qsched", "mcs_qsched"]:
    top.insert(db.DCellInstArray(cells[name].cell_index(), db.DTrans(x, 9.0)))
    x += partitions[name][0] + 8.0

layout.write(sys.argv[1])
