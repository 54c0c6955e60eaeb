import sys

import klayout.db as kdb

path = sys.argv[1]
try:
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None or top.name != "prw":
        raise ValueError(f"top cell is {top.name if top else 'missing'}, not prw")
    box = top.dbbox()
    if box.empty() or box.width() <= 0:
        raise ValueError("empty top cell")
except Exception as error:
    print(f"READBACK FAIL: {path}: {error}")
    sys.exit(1)
print(f"READBACK PASS: {path}, {top.name} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
