import re
import sys

import pya

# Run by klayout -zz -r with -rd gds=FILE -rd def_file=FILE -rd top=NAME.
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]

# NOTCH FROM THE DEF
# The notch is the rectangle that the DEF blocks for placement and on every routing layer.
with open(def_file) as source:
    text = source.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
if section is None:
    print("FAIL GDS outline: the DEF has no BLOCKAGES section")
    sys.exit(1)
layers = {}
for kind, corners in re.findall(r"^\s*- (LAYER \S+|PLACEMENT) RECT (\( .*? \) \( .*? \)) ;", section.group(1), re.M):
    box = tuple(int(value) for value in re.findall(r"-?\d+", corners))
    layers.setdefault(box, set()).add(kind.replace("LAYER ", ""))
notches = [box for box, kinds in layers.items() if {"PLACEMENT", *ROUTING_LAYERS} <= kinds]
if len(notches) != 1:
    print(f"FAIL GDS outline: {len(notches)} rectangles blocked for placement and on M1 to M9, expected one")
    sys.exit(1)

outline = pya.Region(pya.Box(*die)) - pya.Region(pya.Box(*notches[0]))
polygons = list(outline.each_merged())
if len(polygons) != 1 or polygons[0].num_points() != 6:
    print(f"FAIL GDS outline: the die less the notch is not one L-shaped polygon: {polygons}")
    sys.exit(1)

# STREAM
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"FAIL GDS outline: no cell {top} in {gds}")
    sys.exit(1)
scale = layout.dbu * units
die_shapes = [shape.polygon for shape in cell.shapes(layout.layer(*DIEAREA)).each()]
if [shape.bbox() for shape in die_shapes] != [pya.Box(*die).transformed(pya.ICplxTrans(1 / scale))]:
    print(f"FAIL GDS outline: the die area on {DIEAREA[0]}/{DIEAREA[1]} is {die_shapes}, expected the DEF's")
    sys.exit(1)
boundary = cell.shapes(layout.layer(*BOUNDARY))
if not boundary.is_empty():
    print(f"FAIL GDS outline: {top} already has shapes on {BOUNDARY[0]}/{BOUNDARY[1]}")
    sys.exit(1)
boundary.insert(polygons[0].transformed(pya.ICplxTrans(1 / scale)))
layout.write(gds)
print(f"PASS GDS outline: {polygons[0].to_dtype(1 / units)} um on {BOUNDARY[0]}/{BOUNDARY[1]}")
