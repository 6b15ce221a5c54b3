import re
import sys

import pya

# Run by klayout -zz -r with -rd gds=FILE -rd top=NAME -rd side=MICRONS -rd layers=LYP -rd tech=LYT -rd report=FILE.
gds_file = gds
top_name = top
side_um = float(side)

# The kit's layers are those of its layer properties and of its stream layer map. Of them, BOUNDARY
# (100/0) and DIEAREA (235/0) carry the outline and are no mask layers.
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
kit_layers = set()
with open(layers) as properties:
    kit_layers |= {(int(number), int(datatype)) for number, datatype in re.findall(r"<source>(\d+)/(\d+)@", properties.read())}
with open(tech) as technology:
    stream_map = re.search(r"<layer-map>layer_map\((.+?)\)</layer-map>", technology.read())
if stream_map is None:
    print(f"FAIL GDS {tech}: no layer map")
    sys.exit(1)
kit_layers |= {(int(number), int(datatype)) for number, datatype in re.findall(r":\s*(\d+)/(\d+)'", stream_map.group(1))}
mask_layers = kit_layers - {BOUNDARY, DIEAREA}

layout = pya.Layout()
layout.read(gds_file)
lines = []
failures = []

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append(f"top cells {tops}, expected only {top_name}")
top_cell = layout.cell(top_name)
if top_cell is None:
    print(f"FAIL GDS {gds_file}: no cell {top_name}")
    sys.exit(1)
box = top_cell.dbbox()
lines.append(f"top cell {top_name}, bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if box.left < 0 or box.bottom < 0 or box.right > side_um or box.top > side_um:
    failures.append(f"bounding box {box} exceeds the {side_um} um square")

# MACROS
# The kit has no SRAM layout, so each macro is an empty cell that the chip's merge fills.
macros = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        macros[name] = macros.get(name, 0) + 1
lines.append("macro instances " + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())))
if sum(macros.values()) != 12:
    failures.append(f"{sum(macros.values())} SRAM instances, expected 12")

# OUTLINE
# DIEAREA holds the die's square and BOUNDARY the L, the square less its northeast quarter.
half = side_um / 2
die = pya.DBox(0, 0, side_um, side_um)
notch = pya.DBox(half, half, side_um, side_um)
expected_l = pya.Region(die.to_itype(layout.dbu)) - pya.Region(notch.to_itype(layout.dbu))
for marker, expected, name in ((DIEAREA, pya.Region(die.to_itype(layout.dbu)), "die square"), (BOUNDARY, expected_l, "L")):
    shapes = top_cell.shapes(layout.layer(*marker))
    drawn = pya.Region(shapes)
    lines.append(f"{marker[0]}/{marker[1]} in the top cell: {shapes.size()} shapes, {', '.join(str(polygon.to_dtype(layout.dbu)) for polygon in drawn.each())}")
    if shapes.size() != 1 or not (drawn ^ expected).is_empty():
        failures.append(f"{marker[0]}/{marker[1]} does not hold exactly the {name} of the outline")

# NOTCH
# No mask shape of the block may lie in the northeast quarter, which belongs to the ray-march unit.
in_notch = 0
notch_region = pya.Region(notch.to_itype(layout.dbu))
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) not in mask_layers:
        continue
    inside = pya.Region(top_cell.begin_shapes_rec_overlapping(layer_index, notch)) & notch_region
    for polygon in inside.each():
        in_notch += 1
        if in_notch <= 5:
            lines.append(f"mask shape in the notch on {info}: {polygon.to_dtype(layout.dbu)}")
lines.append(f"mask shapes in the notch {in_notch}")
if in_notch:
    failures.append(f"{in_notch} shapes in the notch")

# LAYERS
others = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) not in kit_layers:
        others.append(f"{info} ({top_cell.shapes(layer_index).size()} shapes in the top cell)")
lines.append(f"cells {layout.cells()}, layers {len(layout.layer_indexes())}, not of the kit: {', '.join(others) or 'none'}")
if others:
    failures.append(f"layers that are not the kit's: {', '.join(others)}")
with open(report, "w") as output:
    output.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
print("\n".join(lines))
if failures:
    for failure in failures:
        print(f"FAIL GDS {failure}")
    sys.exit(1)
print(f"PASS GDS {gds_file}")
