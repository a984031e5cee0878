# ============================================================================
# gds_merge.py
# Final DEF to GDS with cell layouts and seal ring
# ============================================================================
#
# klayout -zz -r scripts/gds_merge.py -rd design=DEF -rd out=GDS -rd tech=LYT
#     -rd lefs=A,B,.. -rd layouts=A,B,.. [-rd seal=FILE]

import os
import sys

import pya

# ----------------------------------------------------------------------------
# Reader set-up
# ----------------------------------------------------------------------------
# LEF and map paths are made absolute, because the technology file counts
# them from the DEF's folder and the GDS would then lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.lef_files = [os.path.abspath(name) for name in lefs.split(",")]
config.macro_layout_files = [os.path.abspath(name) for name in layouts.split(",")]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    print("gds_merge: cells without a layout: " + ", ".join(sorted(missing)))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# Its shapes go flat into the design's own top cell.
if "seal" in globals() and seal:
    ring = pya.Layout()
    ring.read(seal)
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    top.copy_shapes(ring_top)

# ----------------------------------------------------------------------------
# Fill outside the core
# ----------------------------------------------------------------------------
# The database fill ends at the pad ring, and the die is mostly pad ring and
# macros. To hold the kit's global density minimums, Metal1 to Metal5 are
# also filled between the seal ring and the pad ring, and Activ and GatPoly
# in the band between the pad ring and the core, where no cell stands.
def um(value):
    return int(round(value / layout.dbu))

pad_ring = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        pad_ring.insert(instance.bbox())
    elif name.startswith(("sg13g2_", "RM_IHPSG13")):
        cells.insert(instance.bbox())
pad_ring.merge()
core = pya.Region(cells.bbox())
die = top.bbox()

def tiles(region, size, pitch, keep):
    """Squares of the given size on a grid of the given pitch from the
    region's lower left corner, each whole inside the region. keep(column,
    row) picks the grid places used."""
    shapes = pya.Region()
    area = region.bbox()
    if region.is_empty() or area.width() < size or area.height() < size:
        return shapes
    for column in range((area.width() - size) // pitch + 1):
        for row in range((area.height() - size) // pitch + 1):
            if keep(column, row):
                x = area.left + column * pitch
                y = area.bottom + row * pitch
                shapes.insert(pya.Box(x, y, x + size, y + size))
    return shapes.inside(region)

# Each side of the seal band is tiled from its own corner, so that three
# rows fit its width. The side strips stop short of the corners.
filled = {}
if "seal" in globals() and seal:
    sealed = pya.Region()
    for index in ring.layer_indexes():
        if ring.get_info(index).datatype == 0:
            sealed.insert(ring_top.begin_shapes_rec(index))
    sealed.merge()
    interior = pya.Region()
    for polygon in sealed.each():
        for hole in range(polygon.holes()):
            interior.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
    band = interior.sized(-um(2.0)) - pya.Region(pad_ring.bbox().enlarged(um(1.0), um(1.0))) \
        - sealed.sized(um(2.0))
    reach = um(100.0)
    sides = [
        pya.Box(die.left, die.bottom, die.right, die.bottom + reach),
        pya.Box(die.left, die.top - reach, die.right, die.top),
        pya.Box(die.left, die.bottom + reach, die.left + reach, die.top - reach),
        pya.Box(die.right - reach, die.bottom + reach, die.right, die.top - reach),
    ]
    metal = pya.Region()
    for side in sides:
        metal += tiles(band & pya.Region(side), um(4.6), um(5.1), lambda column, row: True)
    for number in (8, 10, 30, 50, 67):
        top.shapes(layout.layer(number, 22)).insert(metal)
    filled["metal"] = metal.area() * layout.dbu ** 2

# Activ and GatPoly squares alternate, 1.2 um apart.
holes = pya.Region(pad_ring.bbox()) - pad_ring
gap = holes.sized(-um(2.0)) - core.sized(um(2.0))
activ = tiles(gap, um(5.0), um(6.2), lambda column, row: (column + row) % 2 == 0)
poly = tiles(gap, um(5.0), um(6.2), lambda column, row: (column + row) % 2 == 1)
top.shapes(layout.layer(1, 22)).insert(activ)
top.shapes(layout.layer(5, 22)).insert(poly)
filled["activ"] = activ.area() * layout.dbu ** 2
filled["poly"] = poly.area() * layout.dbu ** 2
if not all(filled.values()):
    print("gds_merge: a fill outside the core came out empty")
    sys.exit(1)
print("gds_merge: fill outside the core, um2 per layer: " +
      ", ".join("%s %.0f" % item for item in sorted(filled.items())))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out, options)
print("gds_merge: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
