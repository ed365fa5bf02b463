"""LEF and DEF readers shared by the own layout checks (text only, no tools)."""
import re


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error.strerror}")


# LEF

def read_masters(paths):
    """Cell and macro masters of LEF files: name -> (class, width um, height um)."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not kind or not size:
                raise ReadError(f"{path}: macro {name} has no CLASS or SIZE")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise ReadError(f"no MACRO in {' '.join(paths)}")
    return masters


def read_routing_layers(path):
    """Routing layers of a technology LEF: name -> dict of direction, pitch,
    width, spacing, offset (um) and the spacing table rows (width, spacing)."""
    text = read_text(path)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.MULTILINE):
            continue
        layer = {}
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING", "OFFSET"):
            found = re.search(rf"^\s*{key}\s+([^;\s]+)[^;]*;", body, re.MULTILINE)
            if found:
                layer[key.lower()] = found.group(1) if key == "DIRECTION" else float(found.group(1))
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        layer["table"] = []
        if table:
            for row in re.finditer(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1)):
                layer["table"].append((float(row.group(1)), float(row.group(2))))
        layers[name] = layer
    if not layers:
        raise ReadError(f"{path}: no routing layer")
    return layers


# DEF

def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.MULTILINE)
        if not units:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+(.*?);", self.text, re.MULTILINE | re.DOTALL)
        if not die:
            raise ReadError(f"{path}: no DIEAREA")
        self.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 self.text, re.MULTILINE):
            self.rows.append(tuple(int(value) for value in match.groups()[1:]))
        self.tracks = {}
        for axis, start, count, step, layers in re.findall(
                r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", self.text, re.MULTILINE):
            for layer in layers.split():
                self.tracks.setdefault((layer, axis), (int(start), int(count), int(step)))

    def um(self, value):
        return value / self.units

    def components(self):
        """(name, master) of every component."""
        section = def_section(self.text, "COMPONENTS", self.path)
        found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.MULTILINE)
        if not found:
            raise ReadError(f"{self.path}: COMPONENTS is empty")
        return found

    def special_wires(self, layers):
        """Rectangles (x1, y1, x2, y2, dbu) of special-net wires on the given layers, with their net."""
        section = def_section(self.text, "SPECIALNETS", self.path)
        rectangles = []
        for statement in section.split(";"):
            net = re.match(r"\s*-\s+(\S+)", statement)
            if not net:
                continue
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    index += 1
                    if token == "SHIELD":
                        index += 1
                    layer, width = tokens[index], int(tokens[index + 1])
                    index += 2
                    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    points = []
                    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                        if tokens[index] == "(":
                            closing = tokens.index(")", index)
                            values = tokens[index + 1:closing]
                            x = points[-1][0] if values[0] == "*" else int(values[0])
                            y = points[-1][1] if values[1] == "*" else int(values[1])
                            points.append((x, y))
                            index = closing + 1
                        else:
                            index += 1
                    if layer in layers and width > 0:
                        half = width // 2
                        for (xa, ya), (xb, yb) in zip(points, points[1:]):
                            if ya == yb:
                                rectangles.append((net.group(1), layer, min(xa, xb), ya - half, max(xa, xb), ya + width - half))
                            elif xa == xb:
                                rectangles.append((net.group(1), layer, xa - half, min(ya, yb), xa + width - half, max(ya, yb)))
                            else:
                                raise ReadError(f"{self.path}: diagonal wire on {layer} in net {net.group(1)}")
                elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
                    layer = tokens[index + 2]
                    index += 3
                    if index < len(tokens) and tokens[index] == "+":
                        index += 3
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        closing = tokens.index(")", index)
                        points.append(tuple(int(value) for value in tokens[index + 1:index + 3]))
                        index = closing + 1
                    if layer in layers and points:
                        xs = [point[0] for point in points]
                        ys = [point[1] for point in points]
                        rectangles.append((net.group(1), layer, min(xs), min(ys), max(xs), max(ys)))
                else:
                    index += 1
        return rectangles


def polygon_area(points):
    return abs(sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]))) / 2


def inset(points, margin):
    """A rectilinear polygon with every edge moved inward by margin."""
    clockwise = sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1])) < 0
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            raise ReadError("the die outline is not rectilinear")
        # inward is the left of each edge on a counter-clockwise outline
        normal_x, normal_y = (ya - yb, xb - xa) if not clockwise else (yb - ya, xa - xb)
        length = abs(xb - xa) + abs(yb - ya)
        edges.append(("H", ya + margin * normal_y // length) if ya == yb else ("V", xa + margin * normal_x // length))
    inner = []
    for previous, current in zip(edges[-1:] + edges[:-1], edges):
        if previous[0] == current[0]:
            raise ReadError("the die outline has collinear edges")
        x = previous[1] if previous[0] == "V" else current[1]
        y = previous[1] if previous[0] == "H" else current[1]
        inner.append((x, y))
    return inner


def spans_inside(points, axis, position):
    """Intervals of a rectilinear polygon's interior along the line axis = position
    (axis "y": a horizontal line at that y; "x": a vertical one)."""
    crossings = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if axis == "y" and xa == xb and min(ya, yb) <= position < max(ya, yb):
            crossings.append(xa)
        elif axis == "x" and ya == yb and min(xa, xb) <= position < max(xa, xb):
            crossings.append(ya)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))
