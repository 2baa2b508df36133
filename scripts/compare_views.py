#!/usr/bin/env python3
import re
import sys

USAGE = """usage: compare_views.py VIEW.lib ARCS.txt [VIEW.lib ARCS.txt ...]
ARCS.txt is the port arc table that flow/views.tcl writes beside each Liberty view."""

# Figures within a picosecond count as equal.
EQUAL_NS = 0.001


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    return [token[1:-1] if token.startswith('"') else token for token in tokens]


def parse_group(tokens, position, kind):
    if tokens[position] != "(":
        raise ViewError(f"expected ( after {kind}")
    position += 1
    arguments = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position])
        position += 1
    position += 1
    group = Group(kind, arguments)
    if tokens[position] == ";":
        return group, position + 1
    if tokens[position] != "{":
        raise ViewError(f"expected {{ or ; after {kind}({', '.join(arguments)})")
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "}"):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            group.attributes[name] = " ".join(value)
        elif tokens[position + 1] == "(":
            child, position = parse_group(tokens, position + 1, name)
            group.groups.append(child)
        else:
            raise ViewError(f"unexpected {tokens[position + 1]} after {name} in {kind}")
    return group, position + 1


def read_liberty(path):
    with open(path) as liberty_file:
        tokens = tokenize(liberty_file.read())
    if not tokens or tokens[0] != "library":
        raise ViewError(f"{path} does not begin with a library group")
    try:
        library, position = parse_group(tokens, 1, "library")
    except IndexError:
        raise ViewError(f"{path} ends inside a group") from None
    if position != len(tokens):
        raise ViewError(f"{path} has text after the library group")
    return library


def view_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"library {library.arguments[0]} has {len(cells)} cells, expected one")
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            for name in pin.arguments:
                pins[name] = pin
    return pins


def numbers(group, name):
    complex_values = [child for child in group.groups if child.kind == name]
    if len(complex_values) != 1:
        raise ViewError(f"{group.kind} has {len(complex_values)} {name} entries")
    return [float(value) for argument in complex_values[0].arguments for value in argument.split(",") if value.strip()]


def table_value(table, load):
    if any(child.kind == "index_2" for child in table.groups):
        raise ViewError(f"{table.kind} has two axes, expected the load axis alone")
    values = numbers(table, "values")
    if not any(child.kind == "index_1" for child in table.groups):
        if len(values) != 1:
            raise ViewError(f"{table.kind} has no axis but {len(values)} values")
        return values[0]
    axis = numbers(table, "index_1")
    if len(axis) != len(values) or len(axis) < 2:
        raise ViewError(f"{table.kind} has {len(axis)} loads and {len(values)} values")
    # Linear between the two nearest points, and beyond the ends as a timer does.
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def arc_value(pins, kind, port, clock, load):
    if port not in pins:
        raise ViewError(f"no pin {port}")
    timing_type = {"setup": "setup_rising", "hold": "hold_rising"}.get(kind, "rising_edge")
    arcs = [timing for timing in pins[port].find("timing")
            if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type]
    if len(arcs) != 1:
        raise ViewError(f"{port} has {len(arcs)} {timing_type} arcs from {clock}")
    names = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
    values = []
    for name in names:
        tables = arcs[0].find(name)
        if len(tables) != 1:
            raise ViewError(f"{port} {timing_type} arc has {len(tables)} {name} tables")
        values.append(table_value(tables[0], load))
    return min(values) if kind == "output_min" else max(values)


# BLOCK TIMING
def read_arcs(path):
    rows = []
    with open(path) as arcs_file:
        lines = arcs_file.read().splitlines()
    if not lines or lines[0].split() != ["kind", "port", "clock", "ocv_ns", "flat_ns", "load_pf"]:
        raise ViewError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6 or words[0] not in ("setup", "hold", "output_max", "output_min"):
            raise ViewError(f"{path} line {number} is not read: {line}")
        kind, port, clock = words[:3]
        try:
            ocv, flat, load = (float(word) for word in words[3:])
        except ValueError:
            raise ViewError(f"{path} line {number} has a figure that is not a number") from None
        rows.append((kind, port, clock, ocv, flat, load))
    if not rows:
        raise ViewError(f"{path} has no arcs")
    return rows


# A model figure that lets more pass at the chip than the block's own timing.
def judgement(kind, difference):
    if abs(difference) < EQUAL_NS:
        return "equal"
    optimistic = difference > 0 if kind == "output_min" else difference < 0
    return "optimistic" if optimistic else "pessimistic"


def ns(value, width):
    text = f"{value:{width}.3f}"
    return text.replace("-0.000", " 0.000")


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 2:
        print(USAGE, file=sys.stderr)
        return 2
    header = (f"{'view':<16} {'arc':<10} {'port':<16} {'clock':<6} {'liberty':>8} "
              f"{'sta_ocv':>8} {'diff':>7} {'model':<11} {'sta_flat':>8} {'diff':>7}")
    lines = [header, "-" * len(header)]
    try:
        for liberty_path, arcs_path in zip(arguments[0::2], arguments[1::2]):
            library = read_liberty(liberty_path)
            pins = view_pins(library)
            for kind, port, clock, ocv, flat, load in read_arcs(arcs_path):
                model = arc_value(pins, kind, port, clock, load)
                lines.append(f"{library.arguments[0]:<16} {kind:<10} {port:<16} {clock:<6} {ns(model, 8)} "
                             f"{ns(ocv, 8)} {ns(model - ocv, 7)} {judgement(kind, model - ocv):<11} "
                             f"{ns(flat, 8)} {ns(model - flat, 7)}")
    except (OSError, ViewError) as error:
        print(f"VIEW COMPARISON ERROR: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
