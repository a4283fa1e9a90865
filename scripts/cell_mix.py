#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed block, from its DEF."""
import collections
import re
import sys

from layout_files import kit_lefs, read_def, read_lefs

LIMIT_PCT = 25.0

if len(sys.argv) != 2:
    raise SystemExit("usage: cell_mix.py BLOCK.def")
masters, sites = read_lefs(kit_lefs())


# Unit by the instance's name. Cells that synthesis and repair named anew keep no unit, and the
# clock tree's buffers and gates, the spares and the port buffers count apart.
def unit_of(instance, master):
    top = instance.split(".")[0].lstrip("\\")
    if top in ("u_acq", "u_eq", "u_car", "u_stat", "u_host"):
        return top[2:]
    if instance.startswith("spare_"):
        return "spares"
    if instance.startswith(("clkbuf", "clkload", "sram_clock")) or "_trunk_" in instance:
        return "clock tree"
    if "." in instance:
        return "infrastructure"
    return "unnamed"


units, die, rows, components = read_def(sys.argv[1])

# Logic cells by threshold flavour. Fill, decap and taps are left out, since they switch nothing
# and would dilute the share.
counts = collections.Counter()
areas = collections.Counter()
left_out = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
for instance, master in components:
    if master not in masters:
        raise SystemExit(f"{instance}: master {master} is in none of the kit's LEFs")
    kind, width, height = masters[master]
    if kind == "BLOCK":
        left_out["macro"] += 1
        continue
    if kind in ("CORE SPACER", "CORE WELLTAP"):
        left_out[kind.split()[1].lower()] += 1
        continue
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not flavour:
        raise SystemExit(f"{instance}: master {master} has no threshold flavour")
    counts[flavour.group(1)] += 1
    areas[flavour.group(1)] += width * height
    by_unit[unit_of(instance, master)][flavour.group(1)] += 1

total = sum(counts.values())
total_area = sum(areas.values())
print(f"{sys.argv[1]}: {total} logic cells, {total_area:.1f} um2; left out: "
      + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"  {name:5s} {counts[flavour]:7d} cells {100.0 * counts[flavour] / total:6.2f}%"
          f"  {areas[flavour]:10.1f} um2 {100.0 * areas[flavour] / total_area:6.2f}%")

print("  by unit: cells, SLVT cells and their share")
for unit in ("acq", "eq", "car", "stat", "host", "infrastructure", "clock tree", "spares", "unnamed"):
    unit_counts = by_unit.get(unit, collections.Counter())
    cells = sum(unit_counts.values())
    if cells:
        print(f"  {unit:15s} {cells:7d} {unit_counts['SL']:7d} {100.0 * unit_counts['SL'] / cells:6.2f}%")

share = 100.0 * counts["SL"] / total
if share > LIMIT_PCT:
    print(f"MISS: SLVT is {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
    sys.exit(1)
print(f"cell_mix: pass, SLVT is {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
