#!/usr/bin/env python3
import re
import sys
from collections import Counter

EDGES = ["west", "north", "east", "south"]
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE = 0.0005

USAGE = """usage: pin_map.py [--supply] ABSTRACT.lef
Prints the signal pins of the macro as a reStructuredText list-table, one row
for each bus on each edge. With --supply it prints the supply straps instead."""


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = []


# READING
# The abstract is written one statement a line, so the reader works line by
# line and stops on any line that it does not know.
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
HEADER = re.compile(r'(VERSION \S+|BUSBITCHARS "\S\S"|DIVIDERCHAR "\S"|NAMESCASESENSITIVE \S+) ;')
MACRO_STATEMENT = re.compile(r"(CLASS|FOREIGN|SYMMETRY|SITE)\b.* ;")
SIZE = re.compile(rf"SIZE {NUMBER} BY {NUMBER} ;")
ORIGIN = re.compile(rf"ORIGIN {NUMBER} {NUMBER} ;")
PIN_STATEMENT = re.compile(r"(DIRECTION|USE|SHAPE|ANTENNA[A-Z]+) (\S+)(?: \S+)* ;")
LAYER = re.compile(r"LAYER (\S+)(?: .*)? ;")
RECT = re.compile(rf"RECT(?: MASK \d+)? {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;")


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}") from None

    busbit = "[]"
    macros = []
    state = "library"
    macro = pin = layer = None

    for number, raw in enumerate(lines, 1):
        text = " ".join(raw.split("#", 1)[0].replace(";", " ;").split())
        if not text:
            continue
        where = f"{path}:{number}"

        if state == "library":
            match = HEADER.fullmatch(text)
            if match:
                if text.startswith("BUSBITCHARS"):
                    busbit = text.split('"')[1]
            elif text == "UNITS":
                state = "units"
            elif text.startswith("MACRO ") and len(text.split()) == 2:
                macro = Macro(text.split()[1], number)
                macros.append(macro)
                state = "macro"
            elif text == "END LIBRARY":
                state = "end"
            else:
                raise ReadError(f"{where}: cannot parse '{text}'")

        elif state == "units":
            if text == "END UNITS":
                state = "library"
            elif not re.fullmatch(rf"DATABASE MICRONS {NUMBER} ;", text):
                raise ReadError(f"{where}: cannot parse '{text}' in UNITS")

        elif state == "macro":
            if SIZE.fullmatch(text):
                macro.size = tuple(float(value) for value in SIZE.fullmatch(text).groups())
            elif ORIGIN.fullmatch(text):
                macro.origin = tuple(float(value) for value in ORIGIN.fullmatch(text).groups())
            elif MACRO_STATEMENT.fullmatch(text):
                pass
            elif text.startswith("PIN ") and len(text.split()) == 2:
                if any(other.name == text.split()[1] for other in macro.pins):
                    raise ReadError(f"{where}: PIN {text.split()[1]} is defined twice")
                pin = Pin(text.split()[1], number)
                macro.pins.append(pin)
                state = "pin"
            elif text == "OBS":
                state = "obs"
            elif text == f"END {macro.name}":
                state = "library"
            else:
                raise ReadError(f"{where}: cannot parse '{text}' in MACRO {macro.name}")

        elif state == "pin":
            match = PIN_STATEMENT.fullmatch(text)
            if match:
                if match.group(1) == "DIRECTION":
                    pin.direction = match.group(2)
                elif match.group(1) == "USE":
                    pin.use = match.group(2)
            elif text == "PORT":
                layer = None
                state = "port"
            elif text == f"END {pin.name}":
                state = "macro"
            else:
                raise ReadError(f"{where}: cannot parse '{text}' in PIN {pin.name}")

        elif state == "port":
            if LAYER.fullmatch(text):
                layer = LAYER.fullmatch(text).group(1)
            elif RECT.fullmatch(text):
                if layer is None:
                    raise ReadError(f"{where}: RECT before any LAYER in PIN {pin.name}")
                x0, y0, x1, y1 = (float(value) for value in RECT.fullmatch(text).groups())
                pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif text == "END":
                state = "pin"
            else:
                raise ReadError(f"{where}: cannot parse '{text}' in PIN {pin.name} (only LAYER and RECT are read)")

        elif state == "obs":
            if text == "END":
                state = "macro"
            elif not (LAYER.fullmatch(text) or RECT.fullmatch(text)
                      or re.fullmatch(rf"POLYGON(?: {NUMBER})+ ;", text)):
                raise ReadError(f"{where}: cannot parse '{text}' in OBS")

        else:
            raise ReadError(f"{where}: '{text}' after END LIBRARY")

    if state not in ("library", "end"):
        raise ReadError(f"{path}: the file ends inside a {state.upper()} section")
    if len(macros) != 1:
        raise ReadError(f"{path}: expected one MACRO, found {len(macros)}")
    macro = macros[0]
    if macro.size is None:
        raise ReadError(f"{path}:{macro.line}: MACRO {macro.name} has no SIZE")
    return macro, busbit


# EDGES
def outline(macro):
    x0, y0 = -macro.origin[0], -macro.origin[1]
    return x0, y0, x0 + macro.size[0], y0 + macro.size[1]


def touched_edges(shape, box):
    _, x0, y0, x1, y1 = shape
    near = lambda a, b: abs(a - b) <= TOLERANCE
    found = []
    if near(x0, box[0]):
        found.append("west")
    if near(y1, box[3]):
        found.append("north")
    if near(x1, box[2]):
        found.append("east")
    if near(y0, box[1]):
        found.append("south")
    return found


def pin_edge(pin, box):
    edges = set()
    for shape in pin.shapes:
        edges.update(touched_edges(shape, box))
    if not edges:
        raise ReadError(f"pin {pin.name} (line {pin.line}) touches no edge of the outline")
    if len(edges) > 1:
        raise ReadError(f"pin {pin.name} (line {pin.line}) touches more than one edge: {', '.join(sorted(edges))}")
    return edges.pop()


# BUSES
def split_bus(name, busbit):
    pattern = re.escape(busbit[0]) + r"(\d+)" + re.escape(busbit[1])
    match = re.fullmatch(r"(.+)" + pattern, name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits, busbit):
    bits = sorted(bits, reverse=True)
    ranges = []
    high = low = bits[0]
    for bit in bits[1:]:
        if bit == low - 1:
            low = bit
        else:
            ranges.append((high, low))
            high = low = bit
    ranges.append((high, low))
    text = ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)
    return busbit[0] + text + busbit[1]


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_rows(macro, busbit):
    box = outline(macro)
    groups = {}
    for pin in macro.pins:
        if pin.use in SUPPLY_USES:
            continue
        if not pin.shapes:
            raise ReadError(f"pin {pin.name} (line {pin.line}) has no shape")
        edge = pin_edge(pin, box)
        bus, bit = split_bus(pin.name, busbit)
        group = groups.setdefault((bus, edge), {"bits": [], "pins": []})
        group["pins"].append(pin)
        if bit is not None:
            group["bits"].append(bit)

    rows = []
    for (bus, edge), group in groups.items():
        pins = group["pins"]
        if group["bits"] and len(group["bits"]) != len(pins):
            raise ReadError(f"{bus} is both a bus and a single pin on the {edge} edge")
        shapes = [shape for pin in pins for shape in pin.shapes]
        if edge in ("west", "east"):
            start = min(shape[2] for shape in shapes)
            end = max(shape[4] for shape in shapes)
        else:
            start = min(shape[1] for shape in shapes)
            end = max(shape[3] for shape in shapes)
        name = bus + bit_ranges(group["bits"], busbit) if group["bits"] else bus
        directions = sorted({pin.direction.lower() for pin in pins})
        layers = sorted({shape[0] for shape in shapes})
        rows.append((EDGES.index(edge), start, [
            f"``{name}``", "/".join(directions), str(len(pins)), edge,
            ", ".join(layers), microns(start), microns(end)]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in rows]


# SUPPLY STRAPS
def supply_rows(macro):
    rows = []
    for use in ("POWER", "GROUND"):
        pins = [pin for pin in macro.pins if pin.use == use]
        if not pins:
            raise ReadError(f"no pin with USE {use}")
        for pin in pins:
            if not pin.shapes:
                raise ReadError(f"pin {pin.name} (line {pin.line}) has no shape")
            vertical = [shape for shape in pin.shapes if shape[4] - shape[2] > shape[3] - shape[1]]
            if len(vertical) != len(pin.shapes):
                raise ReadError(f"pin {pin.name} (line {pin.line}) has shapes that are not vertical straps")
            centers = sorted((shape[1] + shape[3]) / 2 for shape in pin.shapes)
            widths = sorted({round(shape[3] - shape[1], 3) for shape in pin.shapes})
            spacings = Counter(round(b - a, 3) for a, b in zip(centers, centers[1:]))
            pitch = spacings.most_common(1)[0][0] if spacings else None
            layers = sorted({shape[0] for shape in pin.shapes})
            rows.append([
                f"``{pin.name}``", ", ".join(layers), str(len(pin.shapes)),
                ", ".join(microns(width) for width in widths),
                microns(pitch) if pitch is not None else "-",
                microns(centers[0]), microns(centers[-1]),
                microns(min(shape[2] for shape in pin.shapes)),
                microns(max(shape[4] for shape in pin.shapes))])
    return rows


# OUTPUT
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main(arguments):
    supply = "--supply" in arguments
    paths = [argument for argument in arguments if argument != "--supply"]
    if len(paths) != 1 or paths[0].startswith("-"):
        print(USAGE, file=sys.stderr)
        return 2

    try:
        macro, busbit = read_lef(paths[0])
        if supply:
            header = ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)",
                      "First x (um)", "Last x (um)", "From y (um)", "To y (um)"]
            rows = supply_rows(macro)
        else:
            header = ["Port", "Direction", "Bits", "Edge", "Layer", "From (um)", "To (um)"]
            rows = pin_rows(macro, busbit)
    except ReadError as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    print(list_table(header, rows))
    count = sum(int(row[2]) for row in rows)
    kind = "supply shapes" if supply else "signal pins"
    print(f"pin_map: {macro.name}, {count} {kind} in {len(rows)} rows", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
