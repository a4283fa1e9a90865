#!/usr/bin/env python3
"""Timing model of one mode and corner against flat timing of the routed block."""

import argparse
import sys

from model_liberty import KINDS, Model, conditions, flat_clock, read_flat

# A model arc is optimistic when it lets the chip see the block as faster or safer than flat
# timing does. The margin is model - flat for the kinds where a larger value is safe (setup and
# recovery requirements, hold and removal requirements, late clock-to-output and combinational
# delays, late output slews, the latest clock arrival, the shortest pulse and the least period),
# and flat - model for the early kinds (early clock-to-output delays and slews, the earliest
# clock arrival). A margin below -LIMIT is a miss.
LIMIT = 5.0

INTERFACES = (
    ("clk_", "clocks"),
    ("smp_", "sample bus"),
    ("mrk_", "markers"),
    ("s_axis_", "ingress"),
    ("m_axis_", "egress"),
    ("scan_", "scan"),
    ("rst_", "resets"),
)


def interface(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def tenth(value):
    """A figure rounded to a tenth, with no negative zero"""
    return round(value, 1) + 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("report")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    with open(args.model) as handle:
        arcs = Model(handle.read()).arcs
    records = read_flat(args.flat)

    # Worst margin of each port arc over its edges and points
    worst = {}
    missing = set()
    for kind, port, clock, edge, clock_slew, second, flat in records:
        types, early, table_names, sign = KINDS[kind]
        table_name = table_names[0 if edge == "rise" else 1]
        related = "" if kind.endswith("clock_tree_path") else clock
        values = []
        for timing_type in types:
            for tables in arcs.get((port, related, timing_type, early), []):
                if table_name in tables:
                    values.append(tables[table_name].at(conditions(clock_slew, second)))
        key = (port, clock, kind)
        if not values:
            missing.add(key)
            continue
        model = max(values) if sign > 0 else min(values)
        margin = sign * (model - flat)
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, model, flat, edge, clock_slew, second)

    # Model arcs that flat timing does not check
    measured = {(port, clock, kind) for kind, port, clock, *rest in records}
    unchecked = set()
    for (pin, related, timing_type, early) in arcs:
        for kind, (types, kind_early, table_names, sign) in KINDS.items():
            if timing_type in types and early == kind_early and not kind.startswith("transition"):
                clock = flat_clock(kind, pin, related)
                if (pin, clock, kind) not in measured:
                    unchecked.add((pin, clock, kind))

    misses = []
    lines = [f"{args.title}model {args.model} against flat timing {args.flat}",
             f"margin is model - flat where a larger value is safe, flat - model for the early kinds; "
             f"below -{LIMIT:.1f} ps is a miss", ""]
    lines.append(f"{'port':<18} {'clock':<9} {'arc':<20} {'edge':<5} {'clock slew':>10} {'slew/load':>9} "
                 f"{'model':>9} {'flat':>9} {'margin':>8}")
    for key in sorted(set(worst) | missing, key=lambda key: (interface(key[0]), key)):
        port, clock, kind = key
        if key in missing:
            lines.append(f"{port:<18} {clock:<9} {kind:<20} no arc in the model")
            misses.append(f"MISS: {args.title}{port} has no {kind} arc from {clock}, where flat timing has one")
            continue
        margin, model, flat, edge, clock_slew, second = worst[key]
        second_text = "-" if second is None else f"{second:g}"
        lines.append(f"{port:<18} {clock:<9} {kind:<20} {edge:<5} {clock_slew:>10g} {second_text:>9} "
                     f"{model:>9.1f} {flat:>9.1f} {tenth(margin):>8.1f}")
        if margin < -LIMIT:
            misses.append(f"MISS: {args.title}{port} {kind} from {clock} is {-margin:.1f} ps optimistic "
                          f"({edge}, clock slew {clock_slew:g}, {second_text}: model {model:.1f}, flat {flat:.1f} ps)")
    for port, clock, kind in sorted(unchecked):
        lines.append(f"{port:<18} {clock:<9} {kind:<20} no flat check")

    # Largest difference and least margin per interface
    summary = {}
    for (port, clock, kind), (margin, model, flat, *rest) in worst.items():
        group = interface(port)
        ports, count, difference, difference_at, least, least_at = summary.get(group, (set(), 0, 0.0, "", None, ""))
        if abs(model - flat) >= abs(difference):
            difference, difference_at = model - flat, f"{port} {kind}"
        if least is None or margin < least:
            least, least_at = margin, f"{port} {kind}"
        summary[group] = (ports | {port}, count + 1, difference, difference_at, least, least_at)
    lines += ["", f"{'interface':<11} {'ports':>5} {'arcs':>5} {'model - flat':>12} {'at':<40} "
                  f"{'least margin':>12} {'at':<40}"]
    for group, (ports, count, difference, difference_at, least, least_at) in sorted(summary.items()):
        lines.append(f"{group:<11} {len(ports):>5} {count:>5} {tenth(difference):>12.1f} {difference_at:<40} "
                     f"{tenth(least):>12.1f} {least_at:<40}")
    lines += [""] + misses
    lines.append(f"{args.title}{len(worst)} arcs compared, {len(missing)} missing, {len(misses)} misses")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in misses:
        print(line)
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
