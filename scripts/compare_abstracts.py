#!/usr/bin/env python3
"""Two abstracts of the block compared as the chip sees a drop-in replacement."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract of the release in the chip")
parser.add_argument("new", help="abstract meant to replace it")
parser.add_argument("--macro", default="arl")
parser.add_argument("--pins", choices=("all", "signal", "supply"), default="all")
parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
arguments = parser.parse_args()
tolerance = arguments.tolerance + 1e-9
SUPPLY = {"POWER", "GROUND"}


def say(text):
    print(f"compare_abstracts: {text}", flush=True)


class ReadError(Exception):
    pass


# LEF reading
def tokenize(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    tokens = []
    for number, line in enumerate(lines, 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def error(self, text, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return ReadError(f"{self.path} line {line}: {text}")

    def next(self):
        if self.position >= len(self.tokens):
            raise self.error("file ends inside a statement")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def numbers(self, words, count=None):
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise self.error(f"a number was expected in {' '.join(words)}")
        if count is not None and len(values) != count:
            raise self.error(f"{count} numbers were expected in {' '.join(words)}")
        return tuple(values)

    # LAYER, RECT, POLYGON and VIA statements up to the END of a PORT or OBS
    def shapes(self, context):
        shapes = []
        layer = None
        while True:
            line = self.tokens[self.position][1] if self.position < len(self.tokens) else 0
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if words and words[0] == "MASK":
                words = words[2:]
            if keyword == "LAYER":
                layer = words[0]
            elif keyword in ("WIDTH", "CLASS"):
                continue
            elif layer is None and keyword in ("RECT", "POLYGON"):
                raise self.error(f"{context}: {keyword} before any LAYER", line)
            elif keyword == "RECT":
                x1, y1, x2, y2 = self.numbers(words, 4)
                shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "POLYGON":
                values = self.numbers(words)
                if len(values) < 6 or len(values) % 2:
                    raise self.error(f"{context}: POLYGON with {len(values)} coordinates", line)
                shapes.append(polygon(layer, values))
            elif keyword == "VIA" and len(words) == 3:
                shapes.append((words[2], "VIA", self.numbers(words[:2], 2)))
            else:
                raise self.error(f"{context}: statement {keyword} {' '.join(words)} is not read", line)

    def skip_block(self, name):
        while self.next() != "END":
            pass
        if name is not None and self.next() != name:
            raise self.error(f"END of {name} expected")


# A polygon starts at its lowest left corner and runs counter-clockwise, and
# one that draws a plain box is read as the RECT it equals.
def polygon(layer, values):
    points = list(zip(values[0::2], values[1::2]))
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2 and len(set(points)) == 4:
        return layer, "RECT", (xs[0], ys[0], xs[1], ys[1])
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    points = points[start:] + points[:start]
    return layer, "POLYGON", tuple(value for point in points for value in point)


PIN_SKIPPED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
MACRO_SKIPPED = {"PROPERTY", "EEQ", "LEQ", "FIXEDMASK"}


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "shapes": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise reader.error(f"END {name} expected")
            return pin
        if keyword == "PORT":
            pin["shapes"] += reader.shapes(f"pin {name}")
            continue
        words = reader.statement()
        if keyword in ("DIRECTION", "USE"):
            pin[keyword] = " ".join(words)
        elif keyword not in PIN_SKIPPED and not keyword.startswith("ANTENNA"):
            raise reader.error(f"pin {name}: statement {keyword} is not read")


def read_abstract(path, macro):
    reader = Reader(path)
    while reader.position < len(reader.tokens):
        if reader.next() == "MACRO" and reader.position < len(reader.tokens) and reader.next() == macro:
            break
    else:
        raise ReadError(f"{path}: no MACRO {macro}")
    header = {"CLASS": None, "ORIGIN": (0.0, 0.0), "SIZE": None, "FOREIGN": None, "SYMMETRY": None, "SITE": []}
    pins = {}
    obstructions = []
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != macro:
                raise reader.error(f"END {macro} expected")
            break
        if keyword == "PIN":
            name = reader.next()
            if name in pins:
                raise reader.error(f"pin {name} appears twice")
            pins[name] = read_pin(reader, name)
            continue
        if keyword == "OBS":
            obstructions += reader.shapes("OBS")
            continue
        if keyword == "DENSITY":
            reader.skip_block(None)
            continue
        words = reader.statement()
        if keyword == "CLASS":
            header["CLASS"] = " ".join(words)
        elif keyword == "ORIGIN":
            header["ORIGIN"] = reader.numbers(words, 2)
        elif keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise reader.error(f"SIZE {' '.join(words)} is not read")
            header["SIZE"] = reader.numbers([words[0], words[2]], 2)
        elif keyword == "FOREIGN":
            point = reader.numbers(words[1:3], 2) if len(words) >= 3 else (0.0, 0.0)
            header["FOREIGN"] = (words[0], point, words[3] if len(words) > 3 else "N")
        elif keyword == "SYMMETRY":
            header["SYMMETRY"] = " ".join(sorted(words))
        elif keyword == "SITE":
            header["SITE"].append(" ".join(words))
        elif keyword not in MACRO_SKIPPED:
            raise reader.error(f"macro {macro}: statement {keyword} is not read")
    if header["SIZE"] is None:
        raise ReadError(f"{path}: macro {macro} has no SIZE")
    empty = sorted(name for name, pin in pins.items() if not pin["shapes"])
    if empty:
        raise ReadError(f"{path}: no PORT shapes in pin {', '.join(empty)}")
    return header, pins, obstructions


# geometry
def close(first, second):
    if isinstance(first, tuple) and isinstance(second, tuple):
        return len(first) == len(second) and all(close(a, b) for a, b in zip(first, second))
    if isinstance(first, float) and isinstance(second, float):
        return abs(first - second) <= tolerance
    return first == second


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".") if value != 0 else "0"


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(number(value) for value in values)}"


def size_of(shape):
    layer, kind, values = shape
    if kind == "RECT":
        return (values[2] - values[0], values[3] - values[1])
    if kind == "POLYGON":
        return tuple(value - values[index % 2] for index, value in enumerate(values))
    return ()


def offset(before, after):
    return after[2][0] - before[2][0], after[2][1] - before[2][1]


# shapes matched within the tolerance: the count matched, then what is left on
# each side
def match(reference, new):
    left = list(new)
    unmatched = []
    for shape in reference:
        for index, candidate in enumerate(left):
            if candidate[:2] == shape[:2] and close(candidate[2], shape[2]):
                del left[index]
                break
        else:
            unmatched.append(shape)
    return len(reference) - len(unmatched), unmatched, left


def pair(unmatched, left, same):
    pairs = []
    for shape in list(unmatched):
        candidates = [candidate for candidate in left if same(shape, candidate)]
        if candidates:
            chosen = min(candidates, key=lambda candidate: sum(abs(value) for value in offset(shape, candidate)))
            pairs.append((shape, chosen))
            unmatched.remove(shape)
            left.remove(chosen)
    return pairs


def shape_faults(name, reference, new):
    _, unmatched, left = match(reference, new)
    faults = []
    for before, after in pair(unmatched, left, lambda a, b: a[0] != b[0] and a[1] == b[1] and close(a[2], b[2])):
        faults.append(f"pin {name}: layer changed {before[0]} -> {after[0]}: {text(after)}")
    for before, after in pair(unmatched, left, lambda a, b: a[:2] == b[:2] and close(size_of(a), size_of(b))):
        dx, dy = offset(before, after)
        faults.append(f"pin {name}: {before[0]} shape moved by ({number(dx)}, {number(dy)}) um: "
                      f"{text(before)} -> {' '.join(text(after).split()[2:])}")
    for before, after in pair(unmatched, left, lambda a, b: a[:2] == b[:2]):
        faults.append(f"pin {name}: {before[0]} shape changed: {text(before)} -> {' '.join(text(after).split()[2:])}")
    faults += [f"pin {name}: shape missing in the new abstract: {text(shape)}" for shape in unmatched]
    faults += [f"pin {name}: extra shape in the new abstract: {text(shape)}" for shape in left]
    return faults


def describe(field, value):
    if value is None:
        return "absent"
    if field == "FOREIGN":
        name, (x, y), orientation = value
        return f"{name} {number(x)} {number(y)} {orientation}"
    if field == "SIZE":
        return " BY ".join(number(item) for item in value)
    if field == "ORIGIN":
        return " ".join(number(item) for item in value)
    if field == "SITE":
        return "; ".join(value) if value else "absent"
    return value


# comparison
say(f"generated by scripts/compare_abstracts.py, reference {arguments.reference}, new {arguments.new}, "
    f"macro {arguments.macro}, pins {arguments.pins}, tolerance {arguments.tolerance:g} um")
try:
    reference = read_abstract(arguments.reference, arguments.macro)
    new = read_abstract(arguments.new, arguments.macro)
except ReadError as error:
    say(f"FAIL {error}")
    sys.exit(2)

faults = []
(reference_header, reference_pins, reference_obstructions) = reference
(new_header, new_pins, new_obstructions) = new

for field in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
    before, after = reference_header[field], new_header[field]
    if not close(before, after):
        faults.append(f"macro {field} {describe(field, before)} -> {describe(field, after)}")
size = describe("SIZE", new_header["SIZE"])
say(f"macro {arguments.macro}: CLASS {describe('CLASS', new_header['CLASS'])}, SIZE {size}, "
    f"ORIGIN {describe('ORIGIN', new_header['ORIGIN'])}, FOREIGN {describe('FOREIGN', new_header['FOREIGN'])}, "
    f"SYMMETRY {describe('SYMMETRY', new_header['SYMMETRY'])}, SITE {describe('SITE', new_header['SITE'])}")


# A pin whose USE changed between supply and signal belongs to both groups.
def groups(name):
    uses = {pins[name]["USE"] for pins in (reference_pins, new_pins) if name in pins}
    found = set()
    if uses & SUPPLY:
        found.add("supply")
    if uses - SUPPLY:
        found.add("signal")
    return found


counts = {"signal": [0, 0], "supply": [0, 0]}
shapes_compared = 0
for name in sorted(set(reference_pins) | set(new_pins)):
    kinds = groups(name)
    if arguments.pins != "all" and arguments.pins not in kinds:
        continue
    before, after = reference_pins.get(name), new_pins.get(name)
    if before is None:
        pin_faults = [f"pin {name}: extra pin in the new abstract ({after['USE']}, {len(after['shapes'])} shapes)"]
    elif after is None:
        pin_faults = [f"pin {name}: missing in the new abstract ({before['USE']}, {len(before['shapes'])} shapes)"]
    else:
        pin_faults = [f"pin {name}: {field} {before[field]} -> {after[field]}"
                      for field in ("DIRECTION", "USE") if before[field] != after[field]]
        pin_faults += shape_faults(name, before["shapes"], after["shapes"])
        shapes_compared += max(len(before["shapes"]), len(after["shapes"]))
    for kind in kinds:
        counts[kind][1] += 1
        counts[kind][0] += not pin_faults
    faults += pin_faults

# obstructions, for information
equal, only_reference, only_new = match(reference_obstructions, new_obstructions)
if only_reference or only_new:
    layers = sorted({shape[0] for shape in only_reference + only_new})
    say(f"info OBS differ: {equal} shapes in both, {len(only_reference)} only in the reference, "
        f"{len(only_new)} only in the new abstract, on {', '.join(layers)}")
else:
    say(f"info OBS equal: {equal} shapes")

for fault in faults:
    say(f"FAIL {fault}")
summary = []
for kind in ("signal", "supply"):
    if arguments.pins in ("all", kind):
        equal_pins, total = counts[kind]
        summary.append(f"{kind} pins equal {equal_pins} of {total}")
    else:
        summary.append(f"{kind} pins not compared")
summary.append(f"{shapes_compared} shapes compared")
summary = ", ".join(summary)
if shapes_compared == 0:
    say(f"FAIL no pin shapes compared ({summary})")
    sys.exit(2)
if faults:
    say(f"FAIL {len(faults)} difference{'s' if len(faults) > 1 else ''}: {summary}")
    sys.exit(1)
say(f"PASS {arguments.new} replaces {arguments.reference}: {summary}")
