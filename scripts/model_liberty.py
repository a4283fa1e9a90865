#!/usr/bin/env python3
"""Timing model tables: the points they are characterised at, and their values from flat timing."""

import argparse
import re
import sys
from collections import defaultdict

# Flat kind: model timing types, early group or not, table per edge, sign of the margin. The
# margin sign is +1 where a larger model value is the safe side and -1 where a smaller one is.
KINDS = {
    "setup": (("setup_rising", "recovery_rising"), False, ("rise_constraint", "fall_constraint"), 1),
    "hold": (("hold_rising", "removal_rising"), False, ("rise_constraint", "fall_constraint"), 1),
    "rising_edge_late": (("rising_edge",), False, ("cell_rise", "cell_fall"), 1),
    "rising_edge_early": (("rising_edge",), True, ("cell_rise", "cell_fall"), -1),
    "falling_edge_late": (("falling_edge",), False, ("cell_rise", "cell_fall"), 1),
    "falling_edge_early": (("falling_edge",), True, ("cell_rise", "cell_fall"), -1),
    "transition_late": (("rising_edge", "falling_edge"), False, ("rise_transition", "fall_transition"), 1),
    "transition_early": (("rising_edge", "falling_edge"), True, ("rise_transition", "fall_transition"), -1),
    "combinational": (("combinational",), False, ("cell_rise", "cell_fall"), 1),
    "max_clock_tree_path": (("max_clock_tree_path",), False, ("cell_rise", "cell_fall"), 1),
    "min_clock_tree_path": (("min_clock_tree_path",), False, ("cell_rise", "cell_fall"), -1),
    "min_pulse_width": (("min_pulse_width",), False, ("rise_constraint", "fall_constraint"), 1),
    "minimum_period": (("minimum_period",), False, ("rise_constraint", "fall_constraint"), 1),
}

# Output slews carry no derate, so the written transition tables stay as they are. The block has
# no path from an input straight to an output, and a combinational arc would stay as written too,
# for the comparison to find.
RECHARACTERISED = [kind for kind in KINDS if not kind.startswith("transition") and kind != "combinational"]

# Table variables that stand for the slew at the related clock pin, at the constrained or
# driving input, and for the load at the output
CLOCK_VARIABLES = ("related_pin_transition", "input_net_transition")


def conditions(first, second):
    return {
        "related_pin_transition": first,
        "input_net_transition": first,
        "constrained_pin_transition": second,
        "total_output_net_capacitance": second,
    }


# Liberty reading: groups as (name, arguments, attributes, subgroups)
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        yield string[1:-1] if string is not None else punctuation or word


def parse_group(stream, name, arguments):
    attributes = defaultdict(list)
    groups = []
    for token in stream:
        if token == "}":
            return (name, arguments, attributes, groups)
        head = token
        token = next(stream)
        if token == ":":
            value = next(stream)
            if next(stream) != ";":
                raise ValueError(f"attribute {head} is not closed")
            attributes[head].append(value)
        elif token == "(":
            values = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    values.append(token)
            token = next(stream)
            if token == "{":
                groups.append(parse_group(stream, head, values))
            else:
                attributes[head].append(values)
                if token != ";":
                    raise ValueError(f"{head}(...) is not closed")
        else:
            raise ValueError(f"unexpected {token!r} after {head}")
    raise ValueError(f"group {name} is not closed")


def read_liberty(text):
    stream = tokens(text)
    head = next(stream)
    if next(stream) != "(":
        raise ValueError("the model does not start with a library group")
    arguments = []
    for token in stream:
        if token == ")":
            break
        arguments.append(token)
    if next(stream) != "{":
        raise ValueError("the model does not start with a library group")
    return parse_group(stream, head, arguments)


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(index, values, at):
    """Linear between the two nearest index points, and beyond the ends along the end segment."""
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < at:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


class Table:
    def __init__(self, template, group):
        self.variables = [variable for variable, index in template]
        self.indices = [index for variable, index in template]
        attributes = group[2]
        for number, key in enumerate(("index_1", "index_2")):
            if key in attributes:
                self.indices[number] = numbers(attributes[key][0][0])
        rows = [numbers(row) for row in attributes["values"][0]]
        if len(self.variables) == 2:
            self.values = rows
        else:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]

    def at(self, point):
        if not self.variables:
            return self.values[0]
        at = [point[variable] for variable in self.variables]
        if len(at) == 1:
            return interpolate(self.indices[0], self.values, at[0])
        column = [interpolate(self.indices[1], row, at[1]) for row in self.values]
        return interpolate(self.indices[0], column, at[0])


class Model:
    """The one cell of a model: its templates and arcs"""

    def __init__(self, text):
        name, arguments, attributes, groups = read_liberty(text)
        self.templates = {"scalar": []}
        for group in groups:
            if group[0] == "lu_table_template":
                template = []
                for number in ("1", "2"):
                    if f"variable_{number}" in group[2]:
                        template.append((group[2][f"variable_{number}"][0],
                                         numbers(group[2][f"index_{number}"][0][0])))
                self.templates[group[1][0]] = template
        cells = [group for group in groups if group[0] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"the model holds {len(cells)} cells, not one")
        pins = []
        for group in cells[0][3]:
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                if any(member[0] == "timing" for member in group[3]):
                    raise ValueError(f"bus {group[1][0]} has timing of its own")
                pins += [member for member in group[3] if member[0] == "pin"]
        self.directions = {pin[1][0]: pin[2].get("direction", [""])[0] for pin in pins}
        # (pin, related pin, timing type, early) -> [{table name: Table}]
        self.arcs = defaultdict(list)
        for pin in pins:
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                key = (pin[1][0], timing[2].get("related_pin", [""])[0],
                       timing[2]["timing_type"][0], "sdf_cond" in timing[2])
                tables = {}
                for table in timing[3]:
                    template = table[1][0] if table[1] else "scalar"
                    if template not in self.templates:
                        raise ValueError(f"table template {template} is not defined")
                    tables[table[0]] = Table(self.templates[template], table)
                self.arcs[key].append(tables)


def flat_kind(timing_type, early, table_name):
    """The flat kind and edge that a model table stands for, or None"""
    for kind, (types, kind_early, table_names, sign) in KINDS.items():
        if timing_type in types and early == kind_early and table_name in table_names:
            return kind, "rise" if table_name == table_names[0] else "fall"
    return None


def flat_clock(kind, pin, related):
    """The clock or input that a flat figure names for a model arc"""
    return pin if kind.endswith("clock_tree_path") else related


def read_flat(path):
    """Flat figures: (kind, port, clock or input, edge, first point, second point or None, value)"""
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7 or fields[0] not in KINDS:
                raise ValueError(f"{path}: unreadable line {line.strip()}")
            kind, port, clock, edge, first, second, value = fields
            records.append((kind, port, clock, edge, float(first),
                            None if second == "-" else float(second), float(value)))
    if not records:
        raise ValueError(f"{path} holds no flat figures")
    return records


def grid(model):
    """Points at which the model's tables are characterised: slews at each clock pin and input,
    loads at each output"""
    points = {"clock": defaultdict(set), "input": defaultdict(set), "output": defaultdict(set)}
    for (pin, related, timing_type, early), groups in model.arcs.items():
        for tables in groups:
            for table_name, table in tables.items():
                found = flat_kind(timing_type, early, table_name)
                if not found or found[0] not in RECHARACTERISED:
                    continue
                kind = found[0]
                for variable, index in zip(table.variables, table.indices):
                    if variable == "total_output_net_capacitance":
                        points["output"][pin].update(index)
                    elif variable == "constrained_pin_transition":
                        points["input"][pin].update(index)
                    elif variable in CLOCK_VARIABLES:
                        points["clock"][flat_clock(kind, pin, related)].update(index)
    return points


NOTE = ("Delays, checks, clock tree paths and pulse widths are flat timing of the routed netlist and SPEF "
        "with the constraints' derates, at the index points of each table (scripts/model_liberty.py)")


def write_values(dimensions, values):
    rows = values if dimensions == 2 else [values]
    text = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return f"values({text});"


TABLE = re.compile(r'\n( *)(\w+)\((\w+)\) \{(\s*)values\(.*?\);', re.S)
PIN = re.compile(r'\n *pin\("([^"]+)"\) \{')
TIMING = re.compile(r'\n *timing\(\) \{')


def fill(text, records):
    """The model with every table that flat timing measures replaced by the flat figures at its
    own index points"""
    figures = {}
    for kind, port, clock, edge, first, second, value in records:
        figures[(kind, port, clock, edge, round(first, 4), None if second is None else round(second, 4))] = value
    model = Model(text)
    pins = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    timings = [match.start() for match in TIMING.finditer(text)]
    pieces = []
    position = 0
    kept = []
    replaced = 0
    for match in TABLE.finditer(text):
        indent, table_name, template, space = match.groups()
        if table_name not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            continue
        start = match.start()
        pin = [name for offset, name in pins if offset < start][-1]
        timing = [offset for offset in timings if offset < start][-1]
        head = text[timing:start]
        related = re.search(r'related_pin : "([^"]+)";', head)
        related = related.group(1) if related else ""
        timing_type = re.search(r"timing_type : (\w+);", head).group(1)
        early = "sdf_cond" in head
        found = flat_kind(timing_type, early, table_name)
        if not found:
            raise ValueError(f"{pin}: {timing_type} {table_name} is a table that flat timing does not give")
        kind, edge = found
        if kind not in RECHARACTERISED:
            kept.append(f"{pin} {kind} {edge} from {related}")
            continue
        if kind == "minimum_period":
            # Both edges of the least period stand for the one figure
            edge = "rise"
        clock = flat_clock(kind, pin, related)
        axes = [index for variable, index in model.templates[template]]

        def figure(first, second):
            return figures.get((kind, pin, clock, edge, round(first, 4), None if second is None else round(second, 4)))

        if len(axes) == 2:
            values = [[figure(first, second) for second in axes[1]] for first in axes[0]]
            flat_values = [value for row in values for value in row]
        elif len(axes) == 1:
            values = [figure(first, None) for first in axes[0]]
            flat_values = values
        else:
            values = [figure(0.0, None)]
            flat_values = values
        if all(value is None for value in flat_values):
            kept.append(f"{pin} {kind} {edge} from {clock or '-'}")
            continue
        if any(value is None for value in flat_values):
            raise ValueError(f"{pin} {kind} {edge} from {clock}: flat timing lacks some of its points")
        pieces.append(text[position:start])
        pieces.append(f"\n{indent}{table_name}({template}) {{{space}{write_values(len(axes), values)}")
        position = match.end()
        replaced += 1
    pieces.append(text[position:])
    return "".join(pieces), replaced, kept


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("grid")
    command.add_argument("model")
    command.add_argument("points")
    command = commands.add_parser("fill")
    command.add_argument("model")
    command.add_argument("flat")
    command.add_argument("output")
    args = parser.parse_args()

    with open(args.model) as handle:
        text = handle.read()
    if args.command == "grid":
        points = grid(Model(text))
        with open(args.points, "w") as handle:
            for kind in ("clock", "input", "output"):
                for port, values in sorted(points[kind].items()):
                    handle.write(f"{kind} {port} " + " ".join(f"{value:g}" for value in sorted(values)) + "\n")
        print(f"{args.points}: {len(points['clock'])} clocks, {len(points['input'])} inputs, "
              f"{len(points['output'])} outputs")
        return 0

    filled, replaced, kept = fill(text, read_flat(args.flat))
    header, body = filled.split("\n", 1)
    with open(args.output, "w") as handle:
        handle.write(f"{header}\n/* {NOTE} */\n{body}")
    for line in kept:
        print(f"kept as written: {line}")
    print(f"{args.output}: {replaced} tables from flat timing, {len(kept)} kept as written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
