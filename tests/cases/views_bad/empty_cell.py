#!/usr/bin/env python3
"""Copy of a GDS with one cell emptied, as if that block had not been merged."""
import sys

import klayout.db as kdb

source, name, target = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"no cell {name} in {source}")
cell.clear_shapes()
cell.clear_insts()
layout.write(target)
