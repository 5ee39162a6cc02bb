"""Write two small layouts for the antenna check's bad-input case.

Each holds two of the kit's inverters, read from the kit's cell library where
it lies. The load's input carries a Metal3 strip of 65 um2, against its gate
area of 0.2418 um2. In 'joined_low' the driver's output joins that net on
Metal2, so the strip never counts. In 'joined_above' it joins only through
Metal4, so the strip counts on Metal3 under the strict reading: a ratio of
about 270 against 200, which the kit's own deck passes.

usage: python sample.py CELL_GDS OUT_FOLDER
"""
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)
DRIVER_X = 10.0


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def sample(cell_gds, name, joined_above):
    layout = db.Layout()
    layout.read(cell_gds)
    inverter = layout.cell('sg13g2_inv_1')
    if inverter is None:
        raise SystemExit(f'sg13g2_inv_1 not found in {cell_gds}')
    top = layout.create_cell(name)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(DRIVER_X, 0.0)))

    # load input A (Metal1 0.31..0.625 x 1.52..1.85): Via1, Metal2, Via2, Metal3 strip
    box(top, layout, VIA1, 0.37, 1.59, 0.56, 1.78)
    box(top, layout, METAL2, 0.30, 1.50, 0.70, 1.90)
    box(top, layout, VIA2, 0.40, 1.60, 0.59, 1.79)
    box(top, layout, METAL3, 0.20, 1.45, 0.70, 131.45)

    # driver output Y (Metal1 0.855..1.085 x 0.61..3.175)
    box(top, layout, VIA1, DRIVER_X + 0.875, 1.59, DRIVER_X + 1.065, 1.78)
    if joined_above:
        box(top, layout, METAL2, DRIVER_X + 0.80, 1.50, DRIVER_X + 1.20, 1.90)
        box(top, layout, VIA2, DRIVER_X + 0.90, 1.60, DRIVER_X + 1.09, 1.79)
        box(top, layout, METAL3, DRIVER_X + 0.80, 1.50, DRIVER_X + 1.20, 1.90)
        box(top, layout, VIA3, DRIVER_X + 0.90, 1.60, DRIVER_X + 1.09, 1.79)
        box(top, layout, METAL4, 0.20, 50.0, DRIVER_X + 1.20, 50.5)
        box(top, layout, METAL4, DRIVER_X + 0.80, 1.50, DRIVER_X + 1.20, 50.5)
        box(top, layout, VIA3, 0.35, 50.15, 0.54, 50.34)
    else:
        box(top, layout, METAL2, 0.30, 1.50, DRIVER_X + 1.20, 1.90)

    layout.write(f'{sys.argv[2]}/{name}.gds', db.SaveLayoutOptions())


if __name__ == '__main__':
    sample(sys.argv[1], 'joined_low', False)
    sample(sys.argv[1], 'joined_above', True)
