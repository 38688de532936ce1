import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a small top with cells and a macro for the layer comparison.")
parser.add_argument("output")
parser.add_argument("--move", choices=("metal", "poly", "macro"), help="shift one shape of that kind by 54 nm")
options = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
gate = layout.layer(7, 0)
active = layout.layer(11, 0)
metal1 = layout.layer(19, 0)
metal2 = layout.layer(20, 0)
via1 = layout.layer(21, 0)
boundary = layout.layer(100, 0)
shift = db.Trans(54, 0)

# one inverter-like cell
cell = layout.create_cell("mini_inv")
cell.shapes(boundary).insert(db.Box(0, 0, 216, 270))
cell.shapes(active).insert(db.Box(18, 27, 198, 99))
cell.shapes(active).insert(db.Box(18, 171, 198, 243))
for x in (27, 81, 135, 189):
    poly = db.Box(x, 0, x + 18, 270)
    if options.move == "poly" and x == 81:
        poly = poly.transformed(shift)
    cell.shapes(gate).insert(poly)
cell.shapes(metal1).insert(db.Box(0, -9, 216, 9))
cell.shapes(metal1).insert(db.Box(0, 261, 216, 279))
cell.shapes(metal1).insert(db.Box(99, 54, 117, 216))

macro = layout.create_cell("mini_macro")
macro.shapes(boundary).insert(db.Box(0, 0, 2000, 1000))
macro.shapes(metal1).insert(db.Box(100, 100, 1900, 136))
pin = db.Box(100, 400, 400, 472)
macro.shapes(metal2).insert(pin.transformed(shift) if options.move == "macro" else pin)

top = layout.create_cell("mini_top")
for column in range(4):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(column * 216, 0)))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(0, 1000)))

# wiring between the cells and to the macro's pin
for column in range(3):
    wire = db.Box(column * 216 + 99, 117, column * 216 + 333, 135)
    if options.move == "metal" and column == 1:
        wire = wire.transformed(db.Trans(0, 36))
    top.shapes(metal2).insert(wire)
    top.shapes(via1).insert(db.Box(column * 216 + 99, 117, column * 216 + 117, 135))
top.shapes(metal2).insert(db.Box(99, 117, 117, 1472))

layout.write(options.output)
