#!/usr/bin/env python3
"""Power of a sign-off run by component, by unit and by how often registers are clocked."""
import argparse
import collections
import json
import os
import re
import sys

UNITS = ["acq", "eq", "car", "stat", "host", "infrastructure", "clock tree", "macros", "spares", "unattributed",
         "fill and tap"]
CLOCK_PORTS = ["clk_a", "clk_b", "clk_host", "clk_scan"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
RATE_CLASSES = [("every cycle", 0.9), ("every symbol", 0.2), ("per frame or dwell", 1e-4),
                ("configuration or never", 0.0)]
CLOCK_GROUPS = ["Clock buffers and inverters", "Clock switch and multiplexers", "Clock gates"]
TOLERANCE = 0.01
# Speed grade 2 runs the same workload with clk_core at 0.900 ns where the bench runs it at 1.000 ns.
# Its limits are the base grade's energy per symbol (39.25 mW at 1.0 ns) and the 3% drop per rail.
GRADE2_PERIOD_RATIO = 0.9
GRADE2_POWER_LIMIT_MW = 43.6
DROP_LIMIT_PCT = 3.0


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path).read()


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    top = name.split(".")[0]
    return top[2:] if top in ("u_acq", "u_eq", "u_car", "u_stat", "u_host") else "infrastructure"


# The clock switch's own gates select the plan, so they do not count as clock gating
def is_gate(name, cell):
    return cell.startswith("ICG") and not name.startswith("u_clock_switch.")


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
        except (IndexError, ValueError):
            fields = []
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse {line!r}")
    return rows


def read_activity(path):
    # The rates are followed by the loop that applies them. A file without that loop was cut short.
    activity = {}
    lines = read_text(path).splitlines()
    rates = [line for line in lines if line.startswith('set "::so::activity(')]
    if not rates or lines[:len(rates)] != rates or len(lines) == len(rates):
        fail(f"{path}: the rates are not followed by the loop that applies them")
    for number, line in enumerate(rates, 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{([-+.e\d]+) ([-+.e\d]+)\}', line)
        if not match:
            fail(f"{path}:{number}: cannot parse {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not all(port in activity for port in CLOCK_PORTS):
        fail(f"{path}: no rate for one of {', '.join(CLOCK_PORTS)}")
    return activity


def read_netlist(path):
    text = read_text(path)
    if not text.rstrip().endswith("endmodule"):
        fail(f"{path}: does not end with endmodule")
    cells, loads = {}, collections.defaultdict(list)
    for statement in text.split(";")[1:-1]:
        statement = statement.strip()
        if statement.split(" ", 1)[0] in ("input", "output", "wire"):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        pins = re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", statement)
        if not match or len(pins) != statement.count(".") - match.group(2).count("."):
            fail(f"{path}: cannot parse {statement[:80]!r}")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        inputs, outputs = [], []
        for pin, nets in pins:
            for net in filter(None, (net.strip().lstrip("\\") for net in nets.strip("{}").split(","))):
                (outputs if pin in OUTPUT_PINS else inputs).append((pin, net))
                if pin not in OUTPUT_PINS:
                    loads[net].append((name, pin))
        # Spare cells have their outputs open
        if not outputs and not name.startswith("spare_"):
            fail(f"{path}: {name} ({cell}) has no output pin that this script knows")
        cells[name] = (cell, inputs, outputs)
    return cells, loads


def trace_clocks(cells, loads, registers, activity):
    # Walk forward from the clock ports through every cell that passes a clock on. Each net keeps
    # the clock gates behind it and the rate of the ungated clock that it comes from.
    behind = {port: (frozenset(), activity[port]) for port in CLOCK_PORTS}
    tree, sinks = set(), {}
    work = list(CLOCK_PORTS)
    while work:
        net = work.pop()
        gates, reference = behind[net]
        for name, pin in loads[net]:
            cell, _, outputs = cells[name]
            if name in registers or cell.startswith("fakeram"):
                if pin.lower() == "clk":
                    old = sinks.get(name, (frozenset(), 0.0))
                    sinks[name] = (old[0] | gates, max(old[1], reference))
                continue
            if cell.startswith("ICG") and pin != "CLK":
                continue
            tree.add(name)
            passed = gates | {name} if is_gate(name, cell) else gates
            for pin_out, net_out in outputs:
                rate = reference if passed else activity.get(f"{name}.{pin_out}")
                if rate is None:
                    fail(f"activity.tcl has no rate for {name}.{pin_out}")
                old = behind.get(net_out, (frozenset(), 0.0))
                if not (passed <= old[0] and rate <= old[1]):
                    behind[net_out] = (old[0] | passed, max(old[1], rate))
                    work.append(net_out)
    return tree, sinks


def attribute(cells, loads, tree):
    drivers = {net: name for name, (_, _, outputs) in cells.items() for _, net in outputs}
    named = {name: unit_of_name(name) for name in cells if unit_of_name(name)}
    candidates = {name for name in cells if name not in named and name not in tree}

    # Breadth first from the cells that have a unit, a level at a time. A cell reached from
    # several units in the same level takes the unit that reaches it most often.
    def spread(seeds, neighbours):
        found, frontier = {}, seeds
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name, unit in frontier.items():
                for other in neighbours(name):
                    if other in candidates and other not in found:
                        votes[other][unit] += 1
            frontier = {name: min(count, key=lambda unit: (-count[unit], UNITS.index(unit)))
                        for name, count in votes.items()}
            found.update(frontier)
        return found

    by_outputs = spread(named, lambda name: [drivers[net] for _, net in cells[name][1] if net in drivers])
    candidates -= set(by_outputs)
    by_inputs = spread({**named, **by_outputs},
                       lambda name: [load for _, net in cells[name][2] for load, _ in loads[net]])
    return named, by_outputs, by_inputs


def analyse(directory):
    try:
        figures = json.loads(read_text(os.path.join(directory, "report.json")))["figures"]
        figures = {key: float(figures[key]) for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                        "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
                                                        "combinational_power_mw", "macro_power_mw", "ir_drop_pct")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{directory}/report.json: no power figure ({error})")
    power = read_power(os.path.join(directory, "power", "instances.tsv"))
    activity = read_activity(os.path.join(directory, "activity", "activity.tcl"))
    cells, loads = read_netlist(os.path.join(directory, "layout", "final.v"))
    unpowered = [name for name in cells if name not in power]
    if unpowered:
        fail(f"{directory}: {len(unpowered)} cells of layout/final.v have no row in power/instances.tsv, "
             f"{unpowered[0]} first")

    # Spare cells have their inputs and clock pins tied low, so they count apart and take no clock rate
    spares = {name for name in cells if name.startswith("spare_")}
    registers = {name for name, (cell, inputs, _) in cells.items()
                 if name not in spares and not cell.startswith("ICG") and any(pin == "CLK" for pin, _ in inputs)}
    tree, sinks = trace_clocks(cells, loads, registers, activity)
    named, by_outputs, by_inputs = attribute(cells, loads, tree)

    # Components and units
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, *values) in power.items():
        if cell.startswith("fakeram"):
            group, unit = "Macros", "macros"
        elif name in tree:
            group = CLOCK_GROUPS[2 if is_gate(name, cell) else 0 if re.match(r"(BUF|INV|CKINV)", cell) else 1]
            unit = named.get(name, "clock tree")
        elif name in spares:
            group = "Registers" if cell.startswith("DFF") else "Combinational"
            unit = "spares"
        else:
            group = "Registers" if name in registers else "Combinational"
            unit = named.get(name) or by_outputs.get(name) or by_inputs.get(name) or \
                ("unattributed" if name in cells else "fill and tap")
            if unit == "fill and tap" and values[3]:
                fail(f"{name} draws power but is not in final.v")
        for index, value in enumerate([1, *values]):
            groups[group][index] += value
        units[unit][0] += 1
        units[unit][2 if name in by_outputs or name in by_inputs else 1] += values[3]
    units.setdefault("unattributed", [0, 0.0, 0.0])
    sram_rows = groups["Macros"][4]
    groups["Macros"][4] = figures["macro_power_mw"]
    units["macros"][1] = figures["macro_power_mw"]

    total = [sum(row[index] for row in groups.values()) for index in range(4)] + [figures["power_mw"]]
    components = {"Total": total,
                  "Total less SRAMs": [a - b for a, b in zip(total, groups["Macros"])],
                  "Clock tree": [sum(groups[key][index] for key in CLOCK_GROUPS) for index in range(5)],
                  **{key: groups[key] for key in CLOCK_GROUPS + ["Registers", "Combinational", "Macros"]}}
    less_srams = sum(total[1:4]) - sum(groups["Macros"][1:4])
    reconcile = [("internal_power_mw", total[1], figures["internal_power_mw"]),
                 ("switching_power_mw", total[2], figures["switching_power_mw"]),
                 ("leakage_power_mw", total[3], figures["leakage_power_mw"]),
                 ("power_mw - macro_power_mw", less_srams, figures["power_mw"] - figures["macro_power_mw"]),
                 ("clock_power_mw", components["Clock tree"][4], figures["clock_power_mw"]),
                 ("sequential_power_mw", groups["Registers"][4], figures["sequential_power_mw"]),
                 ("combinational_power_mw", groups["Combinational"][4], figures["combinational_power_mw"])]
    for key, value, figure in reconcile[:4]:
        if abs(value - figure) > TOLERANCE * abs(figure):
            fail(f"{directory}: {key} is {value:.3f} mW from the cells and {figure:.3f} mW in report.json, "
                 f"more than {100 * TOLERANCE:.0f} % apart")

    # Registers by clock rate
    rates = collections.defaultdict(lambda: [0] * (len(RATE_CLASSES) + 2))
    for name in registers:
        if name not in sinks or name + ".CLK" not in activity:
            fail(f"{directory}: no clock port reaches {name}.CLK, or activity.tcl has no rate for it")
        gates, reference = sinks[name]
        ratio = activity[name + ".CLK"] / reference if reference else 0.0
        row = rates[unit_of_name(name) or "unattributed"]
        row[0] += 1
        row[1 + next(index for index, (_, low) in enumerate(RATE_CLASSES) if ratio >= low)] += 1
        row[-1] += bool(gates)
    attributed = [(len(found), sum(power[name][4] for name in found)) for found in (by_outputs, by_inputs)]
    return dict(components=components, units=units, reconcile=reconcile, registers=rates, attributed=attributed,
                sram_rows=sram_rows, extra=figures["macro_power_mw"] - sram_rows, srams=groups["Macros"][0],
                drop_pct=figures["ir_drop_pct"])


def grade2(result, ratio):
    """Power outside the SRAMs and the drop bound at speed grade 2, from the base grade's run.

    Internal and switching power follow the clock rate, so they grow by 1 / ratio; leakage stays.
    Every dynamic row grows so, the host side too, whose clock does not change, which makes the
    estimate an upper bound. The static drop of a resistive grid is linear in its currents, and no
    current grows by more than 1 / ratio, so no drop grows by more either."""
    internal, switching, leakage = result["components"]["Total less SRAMs"][1:4]
    power = (internal + switching) / ratio + leakage
    drop = result["drop_pct"] / ratio
    misses = []
    if power > GRADE2_POWER_LIMIT_MW:
        misses.append(f"power outside the SRAMs at grade 2 is {power:.3f} mW, over {GRADE2_POWER_LIMIT_MW} mW")
    if drop > DROP_LIMIT_PCT:
        misses.append(f"static drop at grade 2 is at most {drop:.3f}%, over {DROP_LIMIT_PCT}%")
    return power, drop, misses


def table(headers, rows):
    text = [[f"{value:.3f}" if isinstance(value, float) else str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in [headers] + text) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [" ".join(value.ljust(width) if index == 0 else value.rjust(width)
                      for index, (value, width) in enumerate(zip(row, widths))).rstrip() for row in [headers] + text]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule, ""])


def heading(title, underline="-"):
    return f"{title}\n{underline * len(title)}\n"


def change_table(label, before, after):
    rows = [[key, before.get(key, 0.0), new, new - before.get(key, 0.0),
             f"{100 * (new / before[key] - 1):+.1f}" if before.get(key) else "n/a"] for key, new in after.items()]
    return table([label, "Before (mW)", "After (mW)", "Change (mW)", "Change (%)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out")
    parser.add_argument("--before")
    parser.add_argument("--out")
    parser.add_argument("--grade2-ratio", type=float, default=GRADE2_PERIOD_RATIO,
                        help="grade 2's clk_core period over the bench's")
    arguments = parser.parse_args()
    result = analyse(arguments.signoff_out)
    before = analyse(arguments.before) if arguments.before else None
    out = [heading(f"Power of {arguments.signoff_out}", "=")]

    # By component
    rows = [[key, *values] for key, values in result["components"].items()]
    out.append(heading("By component"))
    out.append(table(["Component", "Cells", "Internal", "Switching", "Leakage", "Total (mW)"], rows))
    out.append(f"Cell powers are the rows of power/instances.tsv, and the totals of the first and last rows are "
               f"power_mw and macro_power_mw of report.json. The check adds {result['extra']:.3f} mW to the "
               f"{result['sram_rows']:.3f} mW of the {result['srams']} SRAM rows, so the macro row does not add up. "
               f"The clock tree (the next three rows) is every cell of layout/final.v that passes a clock port on "
               f"to a clock pin.\n")
    rows = [[key, value, figure, value - figure, f"{100 * (value - figure) / figure:+.2f}" if figure else "n/a"]
            for key, value, figure in result["reconcile"]]
    out.append(table(["report.json figure", "This script", "report.json", "Difference", "Difference (%)"], rows))
    out.append("The first four rows must agree within 1 %. The last three are for comparison only, because the "
               "check counts a cell as clock only where a clock of mode func_a reaches it.\n")

    # By unit
    units = result["units"]
    rows = [[unit, units[unit][0], units[unit][1], units[unit][2], sum(units[unit][1:])]
            for unit in UNITS if unit in units]
    out.append(heading("By unit"))
    out.append(table(["Unit", "Cells", "Direct", "By connectivity", "Total (mW)"], rows))
    (outputs, outputs_mw), (inputs, inputs_mw) = result["attributed"]
    out.append(f"Cells without a hierarchical name (synthesized logic, repair and port buffers) take the unit of the "
               f"nearest named cell that their outputs reach through other such cells ({outputs} cells, "
               f"{outputs_mw:.3f} mW), or else of the nearest that drives their inputs ({inputs} cells, "
               f"{inputs_mw:.3f} mW). {units['unattributed'][0]} cells ({units['unattributed'][1]:.3f} mW) stay "
               f"unattributed. Named clock gates, the clock switch and the host clock multiplexer go by name, and "
               f"the clock tree unit is the rest of the clock network.\n")

    # Registers by clock rate
    rows = [[unit, *counts] for unit, counts in sorted(result["registers"].items(), key=lambda i: UNITS.index(i[0]))]
    rows.append(["Total", *[sum(row[index] for row in rows) for index in range(1, len(rows[0]))]])
    out.append(heading("Registers by clock rate"))
    out.append(table(["Unit", "Registers", *[name for name, _ in RATE_CLASSES], "Gated"], rows))
    out.append("A register's rate is the toggle rate of its clock pin over that of the ungated clock its branch "
               "comes from (at the clock gate's input, or at its own leaf buffer). Every cycle is 0.9 or more, every "
               "symbol 0.2 or more, per frame or dwell 1e-4 or more. Gated registers are behind a clock gate other "
               "than those of the clock switch.\n")

    # Speed grade 2
    power, drop, misses = grade2(result, arguments.grade2_ratio)
    out.append(heading("Speed grade 2"))
    out.append(f"At grade 2 clk_core runs at {arguments.grade2_ratio:.3f} times the bench's period. Internal and "
               f"switching power outside the SRAMs grow by its inverse and leakage stays, which gives at most "
               f"{power:.3f} mW (limit {GRADE2_POWER_LIMIT_MW} mW), since the host side's dynamic power grows too "
               f"in this estimate. The static drop grows by no more than the largest current, so it is at most "
               f"{drop:.3f}% against {result['drop_pct']:.3f}% in the sign-off run (limit {DROP_LIMIT_PCT}%).\n")

    # Against an earlier run
    if before:
        out.append(heading(f"Against {arguments.before}"))
        totals = lambda data: {key: values[4] for key, values in data["components"].items()}
        out.append(change_table("Component", totals(before), totals(result)))
        unit_totals = lambda data: {unit: sum(data["units"][unit][1:]) for unit in UNITS if unit in data["units"]}
        out.append(change_table("Unit", unit_totals(before), unit_totals(result)))
        old, new = before["components"]["Total less SRAMs"][4], result["components"]["Total less SRAMs"][4]
        verdict = "met" if new <= 0.8 * old else "missed"
        out.append(f"Power less SRAMs is {new:.3f} mW against 0.8 x {old:.3f} = {0.8 * old:.3f} mW, {verdict}.\n")

    text = "\n".join(out)
    if arguments.out:
        open(arguments.out, "w").write(text)
    else:
        print(text)
    if misses:
        fail("; ".join(misses))


if __name__ == "__main__":
    main()
