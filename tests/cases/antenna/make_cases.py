import sys
from pathlib import Path

import klayout.db as db

# LAYERS
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# An inverter's input with a Metal2 wire of 75 um2 on it, some 300 times its
# gate area, and a diode at x = -10 um joined on the given layer or not at all.
# Shapes are in um as x0, y0, x1, y1.
WIRE = [(METAL1, (0.31, 1.52, 0.625, 1.85)), (VIA1, (0.37, 1.59, 0.56, 1.78))]
LONG = [(METAL2, (0.3, 1.5, 150.3, 2.0))]
SHORT = [(METAL2, (0.3, 1.5, 10.3, 2.0))]
DIODE_ON_METAL1 = [(METAL1, (-9.62, 1.6, 0.4, 1.8))]
DIODE_ON_METAL3 = [
    (VIA1, (-9.55, 1.6, -9.36, 1.79)),
    (METAL2, (-9.7, 1.5, -9.2, 2.0)),
    (VIA2, (-9.55, 1.6, -9.36, 1.79)),
    (METAL3, (-9.7, 1.5, 5.3, 2.0)),
    (VIA2, (5.0, 1.6, 5.19, 1.79)),
]
CASES = [
    ("short_wire", "PASS", False, WIRE + SHORT),
    ("long_wire", "FAIL", False, WIRE + LONG),
    ("long_wire_diode_metal1", "PASS", True, WIRE + LONG + DIODE_ON_METAL1),
    ("long_wire_diode_metal3", "FAIL", True, WIRE + LONG + DIODE_ON_METAL3),
]

cell_gds, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
for name, expected, diode, shapes in CASES:
    layout = db.Layout()
    layout.read(cell_gds)
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans()))
    if diode:
        top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(-10.0, 0.0)))
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(folder / f"{name}.gds"), options)
    (folder / f"{name}.expected").write_text(expected + "\n")
