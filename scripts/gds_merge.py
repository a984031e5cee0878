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

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out, options)
print("gds_merge: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
