#!/usr/bin/env python3
import re
import sys

SIGNAL_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# An opening in the obstructions is accepted within this distance of a pin on
# the same layer, where the abstract cuts the pin free for the chip's router.
PIN_CLEARANCE = 2.5

TOLERANCE = 0.0005
REPORT_LIMIT = 20

ANTENNA_KINDS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")
LAYER_KINDS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"}

USAGE = """usage: check_lef.py ABSTRACT.lef OUTLINE.txt ANTENNA.txt
OUTLINE.txt gives the die and the keep-out in microns, one box a line:
  die X0 Y0 X1 Y1
  keepout X0 Y0 X1 Y1
ANTENNA.txt gives the unrounded antenna figures of each signal pin, one a line:
  PIN ANTENNAGATEAREA|ANTENNADIFFAREA VALUE
  PIN ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA LAYER VALUE"""


class ReadError(Exception):
    pass


class Shape:
    def __init__(self, layer, box, line, polygon=False):
        self.layer = layer
        self.box = box
        self.line = line
        self.polygon = polygon

    def describe(self):
        kind = "POLYGON" if self.polygon else "RECT"
        coords = " ".join(f"{value:g}" for value in self.box)
        return f"{kind} {coords} on {self.layer} (line {self.line})"


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.macro_class = None
        self.size = None
        self.origin = None
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.shapes = []
        self.antenna = {}
        self.repeated = []


class Figure:
    def __init__(self, value, decimals, line):
        self.value = value
        self.decimals = decimals
        self.line = line


# READING
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def line(self):
        if self.done():
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.position][1]

    def next(self):
        if self.done():
            raise ReadError("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        return None if self.done() else self.tokens[self.position][0]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect(self, word):
        line = self.line()
        token = self.next()
        if token != word:
            raise ReadError(f"line {line}: expected {word}, found {token}")


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise ReadError(f"line {line}: {word} is not a number") from None


def read_geometry(reader, keyword, layer, line, owner):
    if layer is None:
        raise ReadError(f"line {line}: {keyword} before any LAYER in {owner}")
    words = reader.statement()
    if words[:1] == ["MASK"]:
        words = words[2:]
    values = [number(word, line) for word in words]
    if keyword == "RECT":
        if len(values) != 4:
            raise ReadError(f"line {line}: RECT needs four coordinates")
        x0, y0, x1, y1 = values
        return Shape(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), line)
    if len(values) < 6 or len(values) % 2:
        raise ReadError(f"line {line}: POLYGON needs three or more points")
    xs = values[0::2]
    ys = values[1::2]
    return Shape(layer, (min(xs), min(ys), max(xs), max(ys)), line, polygon=True)


# Geometry inside PORT or OBS, up to its END.
def read_shapes(reader, owner):
    shapes = []
    layer = None
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            return shapes
        if keyword == "LAYER":
            words = reader.statement()
            if not words:
                raise ReadError(f"line {line}: LAYER without a name in {owner}")
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            shapes.append(read_geometry(reader, keyword, layer, line, owner))
        elif keyword in ("CLASS", "WIDTH"):
            reader.statement()
        else:
            raise ReadError(f"line {line}: {keyword} in {owner} is not read by this check")


PIN_STATEMENTS = {"DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def read_antenna_figure(words, keyword, line):
    if len(words) == 3 and words[1] == "LAYER":
        layer = words[2]
    elif len(words) == 1:
        layer = None
    else:
        raise ReadError(f"line {line}: {keyword} must read '{keyword} VALUE [LAYER NAME] ;'")
    match = re.fullmatch(r"\d+(?:\.(\d+))?", words[0])
    if not match:
        raise ReadError(f"line {line}: {keyword} value {words[0]} is not a plain decimal")
    return layer, Figure(float(words[0]), len(match.group(1) or ""), line)


def read_pin(reader, name, line):
    pin = Pin(name, line)
    while True:
        statement_line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            reader.expect(name)
            return pin
        if keyword == "USE":
            pin.use = reader.statement()[0]
        elif keyword == "PORT":
            pin.shapes.extend(read_shapes(reader, f"PIN {name}"))
        elif keyword in ANTENNA_KINDS:
            layer, figure = read_antenna_figure(reader.statement(), keyword, statement_line)
            if (keyword, layer) in pin.antenna:
                pin.repeated.append((keyword, layer, statement_line))
            pin.antenna[(keyword, layer)] = figure
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            reader.statement()
        else:
            raise ReadError(f"line {statement_line}: {keyword} in PIN {name} is not read by this check")


MACRO_STATEMENTS = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}


def read_macro(reader, name, line):
    macro = Macro(name, line)
    while True:
        statement_line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            reader.expect(name)
            return macro
        if keyword == "CLASS":
            macro.macro_class = " ".join(reader.statement())
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ReadError(f"line {statement_line}: SIZE must read 'SIZE W BY H ;'")
            macro.size = (number(words[0], statement_line), number(words[2], statement_line))
        elif keyword == "ORIGIN":
            words = reader.statement()
            macro.origin = tuple(number(word, statement_line) for word in words)
        elif keyword == "PIN":
            pin_name = reader.next()
            if pin_name in macro.pins:
                raise ReadError(f"line {statement_line}: PIN {pin_name} given twice")
            macro.pins[pin_name] = read_pin(reader, pin_name, statement_line)
        elif keyword == "OBS":
            macro.obstructions.extend(read_shapes(reader, "OBS"))
        elif keyword in MACRO_STATEMENTS:
            reader.statement()
        else:
            raise ReadError(f"line {statement_line}: {keyword} in MACRO {name} is not read by this check")


def read_lef(path):
    with open(path) as lef_file:
        reader = Reader(tokenize(lef_file.read()))
    macros = []
    while not reader.done():
        line = reader.line()
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif keyword == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect("END")
            reader.expect("UNITS")
        elif keyword == "MACRO":
            macros.append(read_macro(reader, reader.next(), line))
        elif keyword == "END":
            reader.expect("LIBRARY")
            if not reader.done():
                raise ReadError(f"line {reader.line()}: text after END LIBRARY")
            return macros
        else:
            raise ReadError(f"line {line}: {keyword} is not read by this check")
    raise ReadError("no END LIBRARY")


def read_outline(path):
    boxes = {}
    with open(path) as outline_file:
        for number_, line in enumerate(outline_file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in ("die", "keepout"):
                raise ReadError(f"{path} line {number_}: expected 'die|keepout X0 Y0 X1 Y1'")
            boxes[words[0]] = tuple(number(word, number_) for word in words[1:])
    for name in ("die", "keepout"):
        if name not in boxes:
            raise ReadError(f"{path}: no {name} line")
    return boxes["die"], boxes["keepout"]


def read_antenna(path):
    figures = {}
    with open(path) as antenna_file:
        for number_, line in enumerate(antenna_file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 4 and words[1] in LAYER_KINDS:
                pin, kind, layer, value = words
            elif len(words) == 3 and words[1] in ANTENNA_KINDS and words[1] not in LAYER_KINDS:
                pin, kind, value = words
                layer = None
            else:
                raise ReadError(f"{path} line {number_}: expected 'PIN KIND [LAYER] VALUE'")
            area = number(value, f"{number_} of {path}")
            if area < 0:
                raise ReadError(f"{path} line {number_}: negative area {value}")
            if (kind, layer) in figures.setdefault(pin, {}):
                raise ReadError(f"{path} line {number_}: {describe_figure(kind, layer)} of PIN {pin} given twice")
            figures[pin][(kind, layer)] = area
    if not figures:
        raise ReadError(f"{path}: no antenna figures")
    return figures


# GEOMETRY
def overlap(box, other):
    return (box[0] < other[2] - TOLERANCE and box[2] > other[0] + TOLERANCE
            and box[1] < other[3] - TOLERANCE and box[3] > other[1] + TOLERANCE)


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def touches_edge(box, die):
    return (abs(box[0] - die[0]) <= TOLERANCE or abs(box[2] - die[2]) <= TOLERANCE
            or abs(box[1] - die[1]) <= TOLERANCE or abs(box[3] - die[3]) <= TOLERANCE)


def clip(box, outer):
    clipped = (max(box[0], outer[0]), max(box[1], outer[1]), min(box[2], outer[2]), min(box[3], outer[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


# Area of the union of boxes, in integer nanometres to keep the sums exact.
def union_area(boxes):
    boxes = [tuple(round(value * 1000) for value in box) for box in boxes]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / 1e6


# CHECKS
def describe_figure(kind, layer):
    return f"{kind} LAYER {layer}" if layer else kind


def check(macros, die, keepout, figures):
    misses = {}

    def miss(name, message):
        misses.setdefault(name, []).append(message)

    if len(macros) != 1:
        miss("outline", f"{len(macros)} MACROs, expected the block alone")
    if not macros:
        return misses
    macro = macros[0]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if macro.macro_class is None or macro.macro_class.split()[0] != "BLOCK":
        miss("outline", f"CLASS {macro.macro_class}, expected BLOCK")
    if macro.size is None:
        miss("outline", "no SIZE")
    elif abs(macro.size[0] - width) > TOLERANCE or abs(macro.size[1] - height) > TOLERANCE:
        miss("outline", f"SIZE {macro.size[0]:g} BY {macro.size[1]:g}, die is {width:g} BY {height:g}")
    if macro.origin is not None and any(abs(value) > TOLERANCE for value in macro.origin):
        miss("outline", f"ORIGIN {macro.origin}, expected 0 0")

    shapes = [("OBS", shape) for shape in macro.obstructions]
    shapes += [(f"PIN {pin.name}", shape) for pin in macro.pins.values() for shape in pin.shapes]
    for owner, shape in shapes:
        if overlap(shape.box, keepout):
            miss("keepout", f"{owner} {shape.describe()} reaches into the keep-out")
        if shape.layer in CHIP_LAYERS:
            miss("chip_layer", f"{owner} {shape.describe()} is on a layer of the chip")
        if not inside(shape.box, die):
            miss("outline", f"{owner} {shape.describe()} lies outside the die")

    power = [pin for pin in macro.pins.values() if pin.use == "POWER"]
    ground = [pin for pin in macro.pins.values() if pin.use == "GROUND"]
    if not power:
        miss("supply", "no PIN with USE POWER")
    if not ground:
        miss("supply", "no PIN with USE GROUND")
    for pin in macro.pins.values():
        if not pin.shapes:
            miss("supply" if pin.use in ("POWER", "GROUND") else "pin_edge", f"PIN {pin.name} has no shape")
        for shape in pin.shapes:
            if pin.use in ("POWER", "GROUND"):
                if shape.layer != SUPPLY_LAYER:
                    miss("supply", f"PIN {pin.name} {shape.describe()} is not on {SUPPLY_LAYER}")
                continue
            if shape.layer not in SIGNAL_LAYERS:
                miss("pin_layer", f"PIN {pin.name} {shape.describe()} is not on {' or '.join(sorted(SIGNAL_LAYERS))}")
            if not touches_edge(shape.box, die):
                miss("pin_edge", f"PIN {pin.name} {shape.describe()} does not reach the die edge")

    die_area = width * height
    for layer in BLOCK_LAYERS:
        cover = [keepout] + [shape.box for shape in macro.obstructions if shape.layer == layer]
        for pin in macro.pins.values():
            for shape in pin.shapes:
                if shape.layer == layer:
                    x0, y0, x1, y1 = shape.box
                    cover.append((x0 - PIN_CLEARANCE, y0 - PIN_CLEARANCE, x1 + PIN_CLEARANCE, y1 + PIN_CLEARANCE))
        clipped = [box for box in (clip(box, die) for box in cover) if box]
        open_area = die_area - union_area(clipped)
        if open_area > 1e-3:
            miss("cover", f"{layer}: {open_area:.3f} um2 of the die outside the keep-out is neither obstructed nor next to a pin")

    # Each figure must match the unrounded one to the decimals written.
    signal_pins = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        kinds = {kind for kind, _ in pin.antenna}
        for kind in ANTENNA_KINDS:
            if kind not in kinds:
                miss("antenna_missing", f"PIN {name} has no {kind}")
        for kind, layer, line in pin.repeated:
            miss("antenna_value", f"PIN {name} gives {describe_figure(kind, layer)} twice (line {line})")
        expected = figures.get(name)
        if expected is None:
            miss("antenna_value", f"PIN {name} has no figures in the antenna file")
            continue
        for (kind, layer), value in expected.items():
            figure = pin.antenna.get((kind, layer))
            if figure is None:
                if kind in kinds:
                    miss("antenna_missing", f"PIN {name} has no {describe_figure(kind, layer)}")
                continue
            if abs(figure.value - value) > 0.5 * 10 ** -figure.decimals + 1e-9:
                miss("antenna_value", f"PIN {name} {describe_figure(kind, layer)} {figure.value:.{figure.decimals}f} (line {figure.line}), the database gives {value:g}")
        for (kind, layer), figure in pin.antenna.items():
            if (kind, layer) not in expected:
                miss("antenna_value", f"PIN {name} {describe_figure(kind, layer)} (line {figure.line}) has no figure in the antenna file")
    for name in figures:
        if name not in signal_pins:
            miss("antenna_missing", f"the antenna file gives figures for PIN {name}, which is no signal pin of the abstract")
    return misses


def main():
    if len(sys.argv) != 4:
        print(USAGE, file=sys.stderr)
        return 2
    lef_path, outline_path, antenna_path = sys.argv[1:]
    try:
        die, keepout = read_outline(outline_path)
        figures = read_antenna(antenna_path)
        macros = read_lef(lef_path)
    except (OSError, ReadError) as error:
        print(f"LEF CHECK ERROR {lef_path}: {error}")
        return 2

    misses = check(macros, die, keepout, figures)
    for name, messages in misses.items():
        for message in messages[:REPORT_LIMIT]:
            print(f"FAIL {name}: {message}")
        if len(messages) > REPORT_LIMIT:
            print(f"FAIL {name}: {len(messages) - REPORT_LIMIT} more")
    if misses:
        print(f"LEF CHECK FAIL {lef_path}: {sum(len(m) for m in misses.values())} misses in {', '.join(misses)}")
        return 1
    pins = sum(len(macro.pins) for macro in macros)
    obstructions = sum(len(macro.obstructions) for macro in macros)
    annotated = sum(1 for macro in macros for pin in macro.pins.values() if pin.antenna)
    print(f"LEF CHECK PASS {lef_path}: {pins} pins ({annotated} with antenna figures), {obstructions} obstruction shapes, keep-out {' '.join(f'{v:g}' for v in keepout)} free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
