#!/usr/bin/env python3
"""Spare cells of a routed block by kind, from its DEF, with the nearest core clock leaf of each cluster."""
import collections
import re
import sys

from layout_files import kit_lefs, read_lefs

# The specification's plan: 95 clusters, each of these cells
CLUSTERS = 95
CLUSTER_CELLS = {
    "nand2": 2, "nor2": 2, "nand3": 1, "nor3": 1, "aoi21": 1, "oai21": 1,
    "mux": 1, "inv": 2, "flop": 2, "tielo": 1, "tiehi": 1,
}
KINDS = [
    ("nand2", r"NAND2x"), ("nor2", r"NOR2x"), ("nand3", r"NAND3x"), ("nor3", r"NOR3x"),
    ("aoi21", r"AOI21x"), ("oai21", r"OAI21x"), ("mux", r"AO22x"), ("inv", r"INVx"),
    ("flop", r"DFFHQNx"), ("tielo", r"TIELOx"), ("tiehi", r"TIEHIx"),
]
CORE_CLOCK_ROOT = "u_clock_switch.u_or"

arguments = sys.argv[1:]
all_free = "--all-free" in arguments
if all_free:
    arguments.remove("--all-free")
if len(arguments) != 1:
    raise SystemExit("usage: check_spares.py [--all-free] ROUTED.def")
path = arguments[0]
masters, sites = read_lefs(kit_lefs())

component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Components and the connections of every signal net. Anything that does not parse stops the
# check, so that a truncated or foreign file never passes.
units = None
components = {}
nets = {}
declared = {}
section = None
net = None
taking_pins = False
try:
    text = open(path)
except OSError as error:
    raise SystemExit(f"{path}: {error.strerror}")
with text:
    for number, line in enumerate(text, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] != "-":
                continue
            match = component_line.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: component not placed or not understood: {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x), int(y))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                nets[net] = []
                taking_pins = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if taking_pins:
                head, plus, rest = line.partition("+")
                nets[net].extend(connection.findall(head))
                if plus or head.rstrip().endswith(";"):
                    taking_pins = False
if units is None:
    raise SystemExit(f"{path}: no UNITS, so this is not a block's DEF")
for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
    if name not in declared:
        raise SystemExit(f"{path}: no {name} section")
    if declared[name] != count:
        raise SystemExit(f"{path}: {name} declares {declared[name]}, {count} read")
if section is not None:
    raise SystemExit(f"{path}: the {section} section does not end")


def kind_of(master):
    for kind, pattern in KINDS:
        if master.startswith(pattern):
            return kind
    return None


def centre(name):
    master, status, x, y = components[name]
    if master not in masters:
        raise SystemExit(f"{name}: master {master} is in none of the kit's LEFs")
    _, width, height = masters[master]
    return x / units + width / 2, y / units + height / 2


# Spares by kind and cluster
misses = []
counts = collections.Counter()
area = 0.0
clusters = collections.defaultdict(list)
for name, (master, status, x, y) in components.items():
    if not name.startswith("spare_"):
        continue
    kind = kind_of(master)
    if kind is None:
        misses.append(f"{name} is a {master}, which is no planned spare kind")
        continue
    if status != "FIXED":
        misses.append(f"{name} is {status}, not FIXED")
    counts[kind] += 1
    area += masters[master][1] * masters[master][2]
    clusters[name.rsplit("_", 2)[0]].append(name)

print(f"{path}: {sum(counts.values())} spare cells in {len(clusters)} clusters, {area:.1f} um2")
for kind, per_cluster in CLUSTER_CELLS.items():
    planned = CLUSTERS * per_cluster
    print(f"  {kind:6s} {counts[kind]:5d} of {planned}")
    if counts[kind] < planned:
        misses.append(f"{counts[kind]} spare {kind} cells, {planned} planned")

# Pins of every component on a net, and the net that drives each buffer's input
pins = {}
for net, members in nets.items():
    for instance, pin in members:
        pins[(instance, pin)] = net
drivers = {}
for net, members in nets.items():
    for instance, pin in members:
        if pin in ("Y", "GCLK", "L", "H") and instance in components:
            drivers[net] = instance

# Spare flops take no clock until a change connects them
flops = [name for cluster in clusters.values() for name in cluster if kind_of(components[name][0]) == "flop"]
tied = 0
for flop in flops:
    net = pins.get((flop, "CLK"))
    if net is None:
        misses.append(f"{flop}/CLK is on no net")
    elif components.get(drivers.get(net), ("",))[0].startswith("TIELO"):
        tied += 1
print(f"  {tied} of {len(flops)} spare flops have the clock pin tied low")

# A free spare has its inputs on its cluster's tie nets and its output open. Any other net that
# a spare's pin is on puts every spare on it in use.
def tie_net(members):
    ties = [instance for instance, pin in members if pin in ("L", "H") and instance.startswith("spare_")]
    return len(ties) == 1 and all(instance.startswith("spare_") for instance, pin in members)


used = sorted({instance for net, members in nets.items() if not tie_net(members)
               for instance, pin in members if instance.startswith("spare_")})
print(f"  {len(used)} spare cells in use")
if all_free:
    for name in used[:10]:
        misses.append(f"{name} is in use, and every spare should be free")


# Leaf nets of the core tree: a buffer chain up to the clock switch, no clock gate between
def on_core_tree(net):
    for _ in range(32):
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver == CORE_CLOCK_ROOT:
            return True
        if not components[driver][0].startswith("BUF"):
            return False
        net = pins.get((driver, "A"))
    return False


sinks = []
for net, members in nets.items():
    registers = [instance for instance, pin in members if pin == "CLK" and instance in components
                 and components[instance][0].startswith(("SDF", "DFF")) and not instance.startswith("spare_")]
    if registers and on_core_tree(net):
        sinks.extend((centre(instance), net) for instance in registers)
if flops and not sinks:
    misses.append("no leaf net of the core tree found, so no spare flop has a clock to take")
elif flops:
    distances = []
    for cluster, names in sorted(clusters.items()):
        flop_centres = [centre(name) for name in names if kind_of(components[name][0]) == "flop"]
        if not flop_centres:
            continue
        x, y = flop_centres[0]
        gap, net = min((abs(x - sink_x) + abs(y - sink_y), net) for (sink_x, sink_y), net in sinks)
        distances.append((gap, cluster, net))
    distances.sort()
    print(f"  nearest ungated core clock leaf: {distances[0][0]:.1f} to {distances[-1][0]:.1f} um from a spare flop "
          f"(mean {sum(gap for gap, cluster, net in distances) / len(distances):.1f} um)")
    for gap, cluster, net in distances[-3:]:
        print(f"    {cluster}: {net}, {gap:.1f} um")

for miss in misses:
    print(f"MISS: {miss}")
if misses:
    print(f"spares: {len(misses)} misses")
    sys.exit(1)
print("spares: pass")
