#!/usr/bin/env python3
"""Cells, cell area and multipliers by unit from Yosys's hierarchical stat report."""
import re
import sys

LINE = re.compile(r"^(\s*)(\d+)\s+([0-9.E+-]+|-)\s+(\S+)$")


def read(path):
    text = open(path).read()
    areas = {name: float(area) for name, area in re.findall(r"Chip area for module '\\(\S+)': ([0-9.]+)", text)}
    start = text.index("=== design hierarchy ===")
    rows = []
    for line in text[start:].splitlines()[5:]:
        match = LINE.match(line)
        if not match:
            if rows:
                break
            continue
        _, count, area, name = match.groups()
        if name not in areas:
            sys.exit(f"{path}: no area for module {name}")
        rows.append((int(count), areas[name], name))
    if not rows or rows[0][2] != "rgc":
        sys.exit(f"{path}: no design hierarchy with rgc at its top")
    # The hierarchy's first row counts the whole design, so the top level's own cells come from its module block.
    local = re.search(r"^=== rgc ===$.*?^\s+(\d+)\s+\S+\s+cells$", text, re.S | re.M)
    if not local:
        sys.exit(f"{path}: no cell count in the module block of rgc")
    rows[0] = (int(local.group(1)), areas["rgc"], "rgc")
    return rows


def main():
    rows = read(sys.argv[1])
    top_count, top_area, _ = rows[0]
    units = {"rgc (top level)": [top_count, top_area, 0, 0.0]}
    for count, area, name in rows[1:]:
        module, _, path = name.partition("$")
        parts = path.split(".")
        unit = parts[1] if len(parts) > 1 else "rgc"
        entry = units.setdefault(unit, [0, 0.0, 0, 0.0])
        if module.startswith("rgc_sram"):
            area = 0.0                    # the macro is counted apart
            count = 0
        entry[0] += count
        entry[1] += area
        if "multiplier" in module:
            entry[2] += 1
            entry[3] += area
    print(f"{'unit':24} {'cells':>8} {'area um2':>10} {'multipliers':>11} {'their area':>10}")
    for unit, (count, area, multipliers, multiplier_area) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:24} {count:8d} {area:10.1f} {multipliers:11d} {multiplier_area:10.1f}")
    cells = sum(unit[0] for unit in units.values())
    area = sum(unit[1] for unit in units.values())
    multipliers = sum(unit[2] for unit in units.values())
    multiplier_area = sum(unit[3] for unit in units.values())
    print(f"{'total (without SRAMs)':24} {cells:8d} {area:10.1f} {multipliers:11d} {multiplier_area:10.1f}")


main()
