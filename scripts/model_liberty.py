#!/usr/bin/env python3
"""Timing model tables, and the flat timing figures that they stand for."""

import re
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
