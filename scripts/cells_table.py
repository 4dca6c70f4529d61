"""Cells by unit from a Yosys stat of a hierarchical synthesis (scripts/cells_by_unit.tcl)."""
import re
import sys


def main():
    stat_file, top = sys.argv[1], sys.argv[2]
    units = {}
    module = None
    for line in open(stat_file):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            module = None if name == "design hierarchy" else name
            continue
        if module is None:
            continue
        path = module.split("$", 1)[1] if "$" in module else top
        parts = path.split(".")
        unit = parts[1] if len(parts) > 1 else "(own logic)"
        entry = units.setdefault(unit, {"cells": 0, "flops": 0, "area": 0.0})
        count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if count:
            entry["cells"] += int(count.group(1))
            continue
        flop = re.match(r"^\s+(\d+)\s+\S+\s+sg13g2_(dfrbp|sdfrbp|dfrbpq|sdfrbpq|dllrq)\w*$", line)
        if flop:
            entry["flops"] += int(flop.group(1))
        area = re.match(r"^\s+Chip area for module '\\(\S+)': ([0-9.]+)$", line)
        if area:
            entry["area"] += float(area.group(2))
    if not units:
        sys.exit(f"cells_table: no module statistics in {stat_file}")
    total = {"cells": 0, "flops": 0, "area": 0.0}
    print(f"{'unit':<24} {'cells':>8} {'flops':>7} {'area_um2':>10}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{unit:<24} {entry['cells']:>8} {entry['flops']:>7} {entry['area']:>10.0f}")
        for key in total:
            total[key] += entry[key]
    print(f"{'total':<24} {total['cells']:>8} {total['flops']:>7} {total['area']:>10.0f}")


main()
