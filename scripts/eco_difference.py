#!/usr/bin/env python3
"""Registers added, and registers whose next state reads other registers or ports, between two netlists."""
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "ICG")
INPUT_OF = {"D", "CLK", "ENA", "SE", "SI", "RESETN", "SETN"}


def read_netlist(path):
    """Cells of a flat netlist: name -> (master, {pin: net}); anything left over stops the script."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"{path}: {error.strerror}")
    body = text.split(";", 1)[1] if "module" in text else ""
    if "endmodule" not in body:
        raise SystemExit(f"{path}: no module end")
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b[^;]*;", re.M)
    rest = declaration.sub("", body.rsplit("endmodule", 1)[0])
    for match in instance.finditer(rest):
        master, name, pins = match.groups()
        connections = dict((pin, net.strip().lstrip("\\")) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name.lstrip("\\")] = (master, connections)
    leftover = instance.sub("", rest).strip()
    if leftover:
        raise SystemExit(f"{path}: not understood: {leftover[:120]}")
    return cells


def register_name(instance):
    """A register's RTL name, without the synthesis suffix."""
    return instance.split("$", 1)[0]


def cone_supports(cells):
    """Registers and ports that each register's next state reads, through any gates."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    memo = {}

    def net_support(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = drivers.get(net)
        if driver is None:
            support = frozenset() if net.startswith("_") or not net else frozenset(["port " + net])
        else:
            master, pins = cells[driver]
            if master.startswith(REGISTER_PREFIXES):
                support = frozenset([register_name(driver)])
            else:
                support = frozenset().union(*(net_support(n) for p, n in pins.items() if p not in OUTPUT_PINS))
        memo[net] = support
        return support

    sys.setrecursionlimit(100000)
    supports = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("DFF", "SDF")) and not name.startswith("spare_"):
            supports[register_name(name)] = net_support(pins.get("D", ""))
    return supports


def listed(names, count=6):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def patch_registers(path):
    text = open(path).read()
    match = re.search(r"set eco_registers \{(.*?)\n\}", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no eco_registers list")
    words = match.group(1).split()
    return set(words[0::2])


if len(sys.argv) != 4:
    raise SystemExit("usage: eco_difference.py START.v NEW.v PATCH.tcl")
old = cone_supports(read_netlist(sys.argv[1]))
new = cone_supports(read_netlist(sys.argv[2]))
named = patch_registers(sys.argv[3])

added = sorted(set(new) - set(old))
removed = sorted(set(old) - set(new))
grown = sorted(name for name in set(old) & set(new) if new[name] - old[name])
print(f"{len(old)} registers before, {len(new)} after")
print(f"added: {len(added)}")
for name in added:
    print(f"  {name}, reads {listed(new[name])}")
print(f"removed: {len(removed)}")
for name in removed:
    print(f"  {name}")
print(f"reading registers or ports that they did not read before: {len(grown)}")
for name in grown:
    mark = "patched" if name in named else "not patched"
    print(f"  {name} ({mark}), now also reads {listed(new[name] - old[name])}")

# Added and removed registers must be the patch's own. A patched register must read something
# new; one that reads more without a patch is left to the equivalence proof of the changed layout.
misses = [f"{name} is added, and the patch does not name it" for name in added if name not in named]
misses += [f"{name} is gone from the new netlist" for name in removed]
misses += [f"{name} is patched, but reads nothing new" for name in sorted(named & set(old)) if name not in grown]
misses += [f"{name} is named in the patch, but is in neither netlist" for name in sorted(named - set(old) - set(new))]
for miss in misses:
    print(f"MISS: {miss}")
if misses:
    print(f"eco difference: {len(misses)} misses")
    sys.exit(1)
print("eco difference: the patch names every added register and every patched one reads something new")
