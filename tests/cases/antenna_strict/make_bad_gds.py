#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_gds.py : one-gate layouts for the strict antenna check
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db

# GDS layers of the kit
ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
VIA1    = (19, 0)
METAL2  = (10, 0)
VIA2    = (29, 0)
METAL3  = (30, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate(cell, layout):
    # 0.5 um by 1.0 um gate, poly contacted above the active area
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.75, -0.3, 1.25, 2.3)
    box(cell, layout, CONT, 0.92, 1.92, 1.08, 2.08)


def plate(cell, layout, layers, size):
    for layer in layers:
        box(cell, layout, layer, 0.6, 1.7, 0.6 + size, 1.7 + size)


def vias(cell, layout):
    box(cell, layout, VIA1, 1.905, 2.905, 2.095, 3.095)
    box(cell, layout, VIA2, 1.405, 3.205, 1.595, 3.395)


def write(path, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_plate")
    build(cell, layout)
    layout.write(str(path))
    print(f"wrote {path}")


# Must fail
def large_plate(cell, layout):
    gate(cell, layout)
    plate(cell, layout, (METAL1, METAL2, METAL3), 100.0)
    vias(cell, layout)


# Must pass
def small_plate(cell, layout):
    gate(cell, layout)
    plate(cell, layout, (METAL1, METAL2, METAL3), 2.0)
    vias(cell, layout)


# Must fail, although the kit deck passes it
def diode_above(cell, layout):
    # Metal1 and Metal2 at 160 times the gate each. Only Metal3 joins the
    # n+ diode of 1 um2, which has its own Metal1 and Metal2 landing.
    gate(cell, layout)
    box(cell, layout, METAL1, 0.6, 1.7, 10.6, 9.7)
    box(cell, layout, METAL2, 0.6, 1.7, 10.6, 9.7)
    box(cell, layout, VIA1, 1.905, 2.905, 2.095, 3.095)
    box(cell, layout, ACTIV, 20.0, 0.0, 21.0, 1.0)
    box(cell, layout, CONT, 20.42, 0.42, 20.58, 0.58)
    box(cell, layout, METAL1, 20.2, 0.2, 20.8, 0.8)
    box(cell, layout, VIA1, 20.405, 0.405, 20.595, 0.595)
    box(cell, layout, METAL2, 20.2, 0.2, 20.8, 0.8)
    box(cell, layout, VIA2, 20.405, 0.405, 20.595, 0.595)
    box(cell, layout, VIA2, 9.405, 8.405, 9.595, 8.595)
    box(cell, layout, METAL3, 9.2, 0.2, 20.8, 8.8)


# Must pass, listed: Metal1 alone at 210 times the gate, over the kit's 200
# and within the 220 that sign-off's notes let stand for the strict deck
def within_allowance(cell, layout):
    gate(cell, layout)
    plate(cell, layout, (METAL1,), 105.0 ** 0.5)


# Must fail: Metal1 alone at 240 times the gate
def over_allowance(cell, layout):
    gate(cell, layout)
    plate(cell, layout, (METAL1,), 120.0 ** 0.5)


if len(sys.argv) != 2:
    sys.exit("usage: make_bad_gds.py OUTDIR")
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "large_plate.gds", large_plate)
write(out / "small_plate.gds", small_plate)
write(out / "diode_above.gds", diode_above)
write(out / "within_allowance.gds", within_allowance)
write(out / "over_allowance.gds", over_allowance)
