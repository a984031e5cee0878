#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Mask layers that differ between two GDS files
# ============================================================================
"""Usage: gds_layers.py BASE.gds REVISED.gds

Prints the area of each layer and datatype in both files and of their
exclusive or, and exits 1 when no layer could be read."""

import sys

import klayout.db as db

# SG13G2 drawing layers by GDS number
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2",
    14: "pSD", 19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 39: "Passiv",
    46: "PWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
    125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    189: "prBoundary", 235: "EdgeSeal",
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = db.Layout()
    base.read(sys.argv[1])
    revised = db.Layout()
    revised.read(sys.argv[2])
    keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()} |
                  {(info.layer, info.datatype) for info in revised.layer_infos()})
    if not keys:
        print("gds_layers: no layer in either file")
        sys.exit(1)

    store = db.DeepShapeStore()
    store.threads = 4
    changed = []
    same = []
    print("%-14s %8s %14s %14s %12s" % ("layer", "gds", "base_um2", "revised_um2", "xor_um2"))
    for layer, datatype in keys:
        regions = []
        for layout in (base, revised):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        name = NAMES.get(layer, "layer%d" % layer) + ("" if datatype == 0 else ".%d" % datatype)
        print("%-14s %8s %14.3f %14.3f %12.4f %s" % (
            name, "%d/%d" % (layer, datatype), regions[0].area() * base.dbu ** 2,
            regions[1].area() * revised.dbu ** 2, difference.area() * base.dbu ** 2,
            "changed" if not difference.is_empty() else "same"), flush=True)
        (same if difference.is_empty() else changed).append(name)
    print("changed: " + (", ".join(changed) or "none"))
    print("same: " + (", ".join(same) or "none"))


if __name__ == "__main__":
    main()
