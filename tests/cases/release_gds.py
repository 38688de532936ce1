import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a small delay-line layout for the release check.")
parser.add_argument("output")
parser.add_argument("--withdrawn", action="store_true", help="place the withdrawn 128x64 register file")
options = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
boundary = layout.layer(235, 0)

top = layout.create_cell("dsk_slice")
bank = layout.create_cell("dsk_delay_line")
macro = layout.create_cell("fakeregfile_64x64")
macro.shapes(boundary).insert(db.Box(0, 0, 8360, 28000))

# two deep and two wide, as in a link's delay line
for column in range(2):
    for row in range(2):
        bank.insert(db.CellInstArray(macro.cell_index(), db.Trans(column * 15000, row * 30000)))

if options.withdrawn:
    withdrawn = layout.create_cell("fakeregfile_128x64")
    withdrawn.shapes(boundary).insert(db.Box(0, 0, 8360, 33600))
    bank.insert(db.CellInstArray(withdrawn.cell_index(), db.Trans(30000, 0)))

top.insert(db.CellInstArray(bank.cell_index(), db.Trans(0, 0)))
layout.write(options.output)
