#!/usr/bin/env python3
# ============================================================================
# unit_counts.py
# Cells and area by unit of a grouped netlist
# ============================================================================
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
INSTANCE = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(")
UNIT = re.compile(r"^u_core\.(g_channel\[\d+\]\.)?(\w+)")


def cell_areas(path):
    areas, cell = {}, None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    found = UNIT.match(name)
    if not found:
        return "pads" if name.startswith("u_pad_") else "core glue"
    if found.group(1):
        return "smp_buffer (8)"
    unit = found.group(2)
    return unit[2:] if unit.startswith("u_") else "core glue"


def main():
    areas = cell_areas(LIBERTY)
    cells, area, flops = defaultdict(int), defaultdict(float), defaultdict(int)
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found or found.group(1).startswith(("RM_", "sg13g2_IOPad")):
                continue
            master, name = found.groups()
            unit = unit_of(name)
            cells[unit] += 1
            area[unit] += areas.get(master, 0.0)
            flops[unit] += master.startswith("sg13g2_dfrbp")
    print(f"{'unit':<18} {'cells':>7} {'flops':>7} {'area_um2':>10}")
    for unit in sorted(cells, key=lambda key: -cells[key]):
        print(f"{unit:<18} {cells[unit]:>7} {flops[unit]:>7} {area[unit]:>10.0f}")
    print(f"{'total':<18} {sum(cells.values()):>7} {sum(flops.values()):>7} {sum(area.values()):>10.0f}")


if __name__ == "__main__":
    main()
