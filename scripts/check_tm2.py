#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and the
# two run side by side for more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, default the only one")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  tm2_spacing  {message}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")

if arguments.top:
    top = layout.cell(arguments.top)
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    top = None
if top is None:
    fail(f"no single top cell in {arguments.gds}")

layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {arguments.gds}")

dbu = layout.dbu
wide_half = round(WIDE_UM / 2 / dbu)
space = round(SPACE_UM / dbu)
run = round(RUN_UM / dbu)

# Every TopMetal2 shape of the whole tree, straps, rings and pins alike
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail("no TopMetal2 shapes")

# Parts wider than 5 um survive shrinking by half of that and growing back
wide = metal.sized(-wide_half).sized(wide_half) & metal
wide_edges = wide.edges()

# LINES THAT RUN SIDE BY SIDE
# Spaces under 5 um whose projection onto each other is over 50 um, kept
# where one side lies along a wide part for more than 50 um.
pairs = metal.space_check(space, False, db.Metrics.Projection, None, run + 1)
violations = []
for pair in pairs.each():
    for edge in (pair.first, pair.second):
        along_wide = db.Edges([edge]) & wide_edges
        if along_wide.length() > run:
            violations.append(pair)
            break

# Widest line: the largest half width at which shrinking leaves metal
low, high = 0, max(max(polygon.bbox().width(), polygon.bbox().height()) for polygon in metal.each())
while high - low > 1:
    middle = (low + high) // 2
    if metal.sized(-middle).is_empty():
        high = middle
    else:
        low = middle
widest = 2 * high * dbu
summary = (f"{metal.count()} TopMetal2 shapes, widest {widest:.2f} um, "
           f"{wide.count()} wider than {WIDE_UM:g} um")
if violations:
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.2f} um over "
              f"{max(box.width(), box.height()) * dbu:.1f} um at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    fail(f"{summary}, {len(violations)} spaces under {SPACE_UM:g} um over more than {RUN_UM:g} um")
print(f"PASS  tm2_spacing  {summary}, none closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
