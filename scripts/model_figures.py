#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_figures.py
# Port windows and tree paths read from a timing model
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from bisect import bisect_right

# Port groups of the integration notes
INPUT_GROUPS = [
    ("sym_valid, sym_level", r"sym_(valid|level\[\d+\])$"),
    ("err_valid, err_sign", r"err_(valid|sign\[\d+\])$"),
    ("reg_* inputs", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])$"),
    ("scan_in 0 to 62", r"scan_in\[([0-9]|[1-5][0-9]|6[0-2])\]$"),
    ("scan_in 63", r"scan_in\[63\]$"),
]
OUTPUT_GROUPS = [
    ("dac_valid, dac_sample", r"dac_(valid|sample\[\d+\])$"),
    ("reg_ack, reg_rdata", r"reg_(ack|rdata\[\d+\])$"),
    ("scan_out 0 to 62", r"scan_out\[([0-9]|[1-5][0-9]|6[0-2])\]$"),
    ("scan_out 63", r"scan_out\[63\]$"),
]

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == "\\":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while tokens[end] != ";":
                end += 1
            stack[-1].attrs[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] not in (",", "\\"):
                    args.append(tokens[end].strip('"'))
                end += 1
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                position = end + 2 if after == ";" else end + 1
        else:
            raise SystemExit(f"model_figures: cannot read the model near token {position}: {token!r}")
    if len(stack) != 1:
        raise SystemExit("model_figures: the model's groups are not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        rows = [numbers(row) for row in group.attrs["values"][0]]
        if template is None or group.args[0] == "scalar":
            self.variables = []
            self.indexes = []
        else:
            self.variables = [template.attrs[key] for key in ("variable_1", "variable_2") if key in template.attrs]
            self.indexes = [numbers(template.attrs[key][0][0]) for key in ("index_1", "index_2") if key in template.attrs]
        for key, position in (("index_1", 0), ("index_2", 1)):
            if key in group.attrs:
                self.indexes[position] = numbers(group.attrs[key][0][0])
        self.rows = rows

    def at(self, **point):
        if not self.variables:
            return self.rows[0][0]
        first = point[self.variables[0]]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], first)
        second = point[self.variables[1]]
        column = [interpolate(self.indexes[1], row, second) for row in self.rows]
        return interpolate(self.indexes[0], column, first)


def model_figures(path, transition, loads):
    with open(path) as handle:
        root = parse(handle.read())
    library = root.groups[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cell = library.find("cell")[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))

    point = {
        "related_pin_transition": transition,
        "constrained_pin_transition": transition,
        "input_net_transition": transition,
    }
    clocks = {}
    inputs = {}
    outputs = {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attrs.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock = clocks.setdefault(name, {"capacitance": float(pin.attrs["capacitance"])})
                clock[kind] = tables["cell_rise"].at(**point)
            elif direction == "input" and kind in ("setup_rising", "hold_rising"):
                value = max(table.at(**point) for table in tables.values())
                entry = inputs.setdefault(name, {})
                entry[kind] = max(entry.get(kind, value), value)
            elif direction == "output" and kind == "rising_edge":
                load = next((value for pattern, value in loads if re.match(pattern, name)), 0.0)
                total = float(pin.attrs["capacitance"]) + load
                arc = dict(point, total_output_net_capacitance=total)
                values = [table.at(**arc) for kind_, table in tables.items() if kind_ in ("cell_rise", "cell_fall")]
                entry = outputs.setdefault(name, {})
                if "sdf_cond" in timing.attrs:
                    entry["early"] = min(entry.get("early", min(values)), min(values))
                else:
                    entry["late"] = max(entry.get("late", max(values)), max(values))
    return clocks, inputs, outputs


def group_rows(groups, figures, keys, pick):
    rows = []
    for label, pattern in groups:
        members = [name for name in figures if re.match(pattern, name)]
        if not members:
            raise SystemExit(f"model_figures: no port of the model matches the group {label}")
        values = []
        for key, choose in zip(keys, pick):
            have = [figures[name][key] for name in members if key in figures[name]]
            if not have:
                raise SystemExit(f"model_figures: the group {label} has no {key} arc")
            values.append(choose(have))
        rows.append((label, len(members), values))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Port windows and tree paths read from a timing model")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition (ps)")
    parser.add_argument("--dac-load", type=float, default=12.0, help="load beyond the pin on dac_ outputs (fF)")
    parser.add_argument("--load", type=float, default=4.0, help="load beyond the pin on other outputs (fF)")
    options = parser.parse_args()
    loads = [(r"dac_", options.dac_load), (r".", options.load)]

    print(f"# transition {options.transition:g} ps, load {options.dac_load:g} fF on dac_ and {options.load:g} fF on other outputs")
    for path in options.models:
        clocks, inputs, outputs = model_figures(path, options.transition, loads)
        print(f"model {path}")
        for name, clock in sorted(clocks.items()):
            print(f"  clock {name:10s} least {clock['min_clock_tree_path']:7.1f}  greatest {clock['max_clock_tree_path']:7.1f}  pin {clock['capacitance']:5.2f} fF")
        for label, count, (setup, hold) in group_rows(INPUT_GROUPS, inputs, ("setup_rising", "hold_rising"), (max, max)):
            print(f"  input  {label:24s} {count:4d} ports  setup {setup:7.1f}  hold {hold:7.1f}")
        for label, count, (early, late) in group_rows(OUTPUT_GROUPS, outputs, ("early", "late"), (min, max)):
            print(f"  output {label:24s} {count:4d} ports  early {early:7.1f}  late {late:7.1f}")


if __name__ == "__main__":
    sys.exit(main())
