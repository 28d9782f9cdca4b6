#!/usr/bin/env python3
"""Two small layouts for the GDS antenna check: an inverter's input on a
long Metal2 wire that reaches its driver only through Metal4, without and
with a diode joined on Metal1 beside the gate."""

import argparse
import os

import klayout.db as db

# GDS layers of the kit
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)

LOAD_X = 400.0
WIRE_START = 100.0


def draw(cells, with_diode, path):
    layout = db.Layout()
    layout.read(cells)
    top = layout.create_cell("antenna_case")
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell("sg13g2_antennanp").cell_index()

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # Driver at the origin, load 400 um east
    top.insert(db.DCellInstArray(inverter, db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(inverter, db.DTrans(LOAD_X, 0.0)))

    # Driver output up to Metal4
    box(VIA1, 0.875, 1.9, 1.065, 2.09)
    box(METAL2, 0.8, 1.8, 1.15, 2.2)
    box(VIA2, 0.875, 1.9, 1.065, 2.09)
    box(METAL3, 0.8, 1.8, 1.15, 2.2)
    box(VIA3, 0.875, 1.9, 1.065, 2.09)
    box(METAL4, 0.8, 1.5, LOAD_X + 0.7, 2.2)

    # Load input on a long Metal2 wire, joined to Metal4 above the pin
    box(VIA1, LOAD_X + 0.37, 1.59, LOAD_X + 0.56, 1.78)
    box(METAL2, WIRE_START, 1.5, LOAD_X + 0.7, 1.85)
    box(VIA2, LOAD_X + 0.37, 1.59, LOAD_X + 0.56, 1.78)
    box(METAL3, LOAD_X + 0.3, 1.5, LOAD_X + 0.7, 1.85)
    box(VIA3, LOAD_X + 0.37, 1.59, LOAD_X + 0.56, 1.78)

    # Diode west of the load, joined to its input on Metal1
    if with_diode:
        top.insert(db.DCellInstArray(diode, db.DTrans(LOAD_X - 2.0, 0.0)))
        box(METAL1, LOAD_X - 2.0 + 0.38, 1.6, LOAD_X + 0.5, 1.8)

    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for bad.gds and good.gds")
    args = parser.parse_args()
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
    os.makedirs(args.out, exist_ok=True)
    draw(cells, False, os.path.join(args.out, "bad.gds"))
    draw(cells, True, os.path.join(args.out, "good.gds"))


if __name__ == "__main__":
    main()
