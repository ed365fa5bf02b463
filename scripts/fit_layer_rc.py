#!/usr/bin/env python3
"""Layer RC for the stages before routing, fitted to OpenROAD's extraction of a routed layout."""
import argparse
import os
import re
import sys

import numpy

from layout_text import Def, ReadError, def_section

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CLOCK_PINS = {"CLK", "clk"}
SPEF_CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
SPEF_RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--spef", required=True, help="OpenROAD's extraction of that DEF")
parser.add_argument("--platform-rc", default="build/platform/setRC.tcl")
parser.add_argument("--tech-lef", default="build/platform/asap7_tech_7m.lef")
parser.add_argument("--source-name", required=True, help="what the layout is, for the header")
parser.add_argument("--via-resistance", choices=["fixed", "fit"], default="fixed",
                    help="hold the via terms at the platform's values or fit them")
parser.add_argument("--min-nets", type=int, default=1000, help="fewest signal nets to fit on")
parser.add_argument("--min-clock-nets", type=int, default=50, help="fewest clock nets for a clock wire RC of their own")
parser.add_argument("--min-r2", type=float, default=0.8, help="poorest fit to write")
parser.add_argument("--out", default="flow/layer_rc.tcl")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"fit_layer_rc: FAIL {message}")


def project_path(path):
    relative = os.path.relpath(os.path.abspath(path), PROJECT)
    return path if relative.startswith("..") else relative


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# platform RC
def read_platform_rc(path):
    layers, vias, wire = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    for line in lines:
        layer = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$", line)
        via = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)\s*$", line)
        wire_rc = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$", line)
        if layer:
            layers[layer.group(1)] = (float(layer.group(2)), float(layer.group(3)))
        elif via:
            vias[via.group(1)] = float(via.group(2))
        elif wire_rc:
            wire[wire_rc.group(1)] = (float(wire_rc.group(2)), float(wire_rc.group(3)))
        elif line.strip() and not line.startswith("#"):
            fail(f"{path}: unparsed line: {line}")
    if sorted(layers) != ROUTING_LAYERS or sorted(vias) != CUT_LAYERS or sorted(wire) != ["clock", "signal"]:
        fail(f"{path}: expected layers M1 to M7, vias V1 to V6 and both wire RC lines")
    return layers, vias, wire


# vias: name -> (cut layer, cuts, metal layers)
def read_lef_vias(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        shapes = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                shapes.setdefault(layer, 0)
            elif words[:1] == ["RECT"] and layer:
                shapes[layer] += 1
        cuts = [layer for layer in shapes if layer in CUT_LAYERS]
        metals = [layer for layer in shapes if layer in ROUTING_LAYERS]
        if len(cuts) == 1 and len(metals) == 2:
            vias[name] = (cuts[0], shapes[cuts[0]], metals)
    if not vias:
        fail(f"{path}: no via definitions")
    return vias


def read_def_vias(text, path):
    vias = {}
    try:
        section = def_section(text, "VIAS", path)
    except ReadError:
        return vias
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            bottom, cut, top = layers.groups()
            rows = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            cuts = int(rows.group(1)) * int(rows.group(2)) if rows else 1
        else:
            rects = re.findall(r"RECT\s+(\S+)", statement)
            cut_layers = sorted({layer for layer in rects if layer in CUT_LAYERS})
            metals = sorted({layer for layer in rects if layer in ROUTING_LAYERS})
            if len(cut_layers) != 1 or len(metals) != 2:
                fail(f"{path}: via {name.group(1)} has no single cut layer between two metals")
            cut, (bottom, top), cuts = cut_layers[0], metals, rects.count(cut_layers[0])
        vias[name.group(1)] = (cut, cuts, [bottom, top])
    return vias


# routed wiring of the regular nets
class Net:
    __slots__ = ("length", "vias", "clock")

    def __init__(self):
        self.length = dict.fromkeys(ROUTING_LAYERS, 0.0)
        self.vias = dict.fromkeys(CUT_LAYERS, 0.0)
        self.clock = False


def read_def_nets(path, lef_vias):
    try:
        layout = Def(path)
        section = def_section(layout.text, "NETS", path)
    except ReadError as error:
        fail(str(error))
    vias = dict(lef_vias)
    vias.update(read_def_vias(layout.text, path))
    dbu = float(layout.units)
    nets = {}

    for statement in section.split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: unparsed net statement: {' '.join(tokens[:8])}")
        name = plain(tokens[1])
        if name in nets:
            fail(f"{path}: net {name} twice (after removing escapes)")
        net = Net()
        nets[name] = net
        index = 2

        # connections, clock pins of flops, clock gates and memories among them
        while index < len(tokens) and tokens[index] == "(":
            if tokens[index + 2] in CLOCK_PINS:
                net.clock = True
            index = tokens.index(")", index) + 1

        # options and wiring
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{path}: net {name}: unparsed token {tokens[index]}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                net.clock |= tokens[index] == "CLOCK"
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_wiring(tokens, index, net, vias, dbu, f"{path}: net {name}")
            elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "FIXEDBUMP",
                             "FREQUENCY", "ESTCAP", "SHIELDNET", "XTALK"):
                index += 1
            elif keyword == "PROPERTY":
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                fail(f"{path}: net {name}: unparsed option + {keyword}")
    if not nets:
        fail(f"{path}: NETS section has no nets")
    return nets


def read_wiring(tokens, index, net, vias, dbu, where):
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            return index
        if layer is None:
            if token not in ROUTING_LAYERS:
                fail(f"{where}: wiring on unknown layer {token}")
            layer, point = token, None
            index += 1
        elif token == "NEW":
            layer = None
            index += 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            if len(values) not in (2, 3):
                fail(f"{where}: unparsed point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                if x != point[0] and y != point[1]:
                    fail(f"{where}: diagonal wire on {layer}")
                net.length[layer] += (abs(x - point[0]) + abs(y - point[1])) / dbu
            point = (x, y)
            index = closing + 1
        elif token == "RECT":
            if tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"]:
                fail(f"{where}: unparsed RECT")
            values = [int(value) for value in tokens[index + 2:index + 6]]
            net.length[layer] += max(values[2] - values[0], values[3] - values[1]) / dbu
            index += 7
        elif token == "VIRTUAL":
            closing = tokens.index(")", index)
            values = tokens[index + 2:closing]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            index = closing + 1
        elif token in vias:
            cut, cuts, metals = vias[token]
            if layer not in metals:
                fail(f"{where}: via {token} placed on {layer}")
            net.vias[cut] += 1.0 / cuts
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        else:
            fail(f"{where}: unparsed wiring token {token}")
    return index


# parasitics
def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    cap_scale = res_scale = None
    names = {}
    nets = {}
    section = None
    current = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units = SPEF_CAP_UNITS if head == "*C_UNIT" else SPEF_RES_UNITS
                try:
                    scale = float(words[1]) * units[words[2].upper()]
                except (ValueError, IndexError, KeyError):
                    fail(f"{path}:{number}: unknown unit: {line.strip()}")
                if head == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                try:
                    total = float(words[2]) * cap_scale
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: unparsed net header: {line.strip()}")
                name = plain(names.get(words[1], words[1]))
                if name in nets:
                    fail(f"{path}:{number}: net {name} twice")
                current = nets[name] = {"total": total, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                section = None
            elif head == "*R_NET":
                fail(f"{path}:{number}: reduced net {words[1]}; expected distributed nets only")
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if current is None:
                    fail(f"{path}:{number}: {head} outside a net")
                section = head
            elif head == "*END":
                current, section = None, None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif head.startswith("*"):
                continue
            elif section == "*CAP":
                try:
                    value = float(words[-1]) * cap_scale
                except ValueError:
                    fail(f"{path}:{number}: unparsed capacitance: {line.strip()}")
                current["ground" if len(words) == 3 else "coupling"] += value
            elif section == "*RES":
                try:
                    current["resistance"] += float(words[3]) * res_scale
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: unparsed resistance: {line.strip()}")
            elif section in ("*CONN", "*INDUC"):
                continue
    if not nets:
        fail(f"{path}: no *D_NET, nothing to fit")
    return nets


# fitting
def nnls(matrix, target):
    """Lawson and Hanson's non-negative least squares."""
    rows, columns = matrix.shape
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    tolerance = 10 * numpy.finfo(float).eps * numpy.abs(matrix).sum(axis=0).max() * max(rows, columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(3 * columns + 10):
        if active.all() or gradient[~active].max() <= tolerance:
            break
        active[numpy.argmax(numpy.where(active, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if trial[active].min() > 0:
                break
            blocking = active & (trial <= 0)
            step = numpy.min(solution[blocking] / (solution[blocking] - trial[blocking]))
            solution = solution + step * (trial - solution)
            active &= solution > tolerance
            solution[~active] = 0.0
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit(lengths, target, extra=None):
    """Per-layer values (and extra terms) by NNLS, each net weighted by 1 / its
    length. With that weight the fitted total over the nets equals the
    extracted one whenever every term stays positive."""
    matrix = lengths if extra is None else numpy.hstack([lengths, extra])
    weight = 1.0 / numpy.sqrt(lengths.sum(axis=1))
    values = nnls(matrix * weight[:, None], target * weight)
    return values, matrix @ values


def r_squared(target, model):
    spread = ((target - target.mean()) ** 2).sum()
    return 1.0 - ((target - model) ** 2).sum() / spread if spread > 0 else float("nan")


def percent(value, reference):
    return f"{100.0 * (value / reference - 1.0):+.1f}%"


# inputs
platform_layers, platform_vias, platform_wire = read_platform_rc(arguments.platform_rc)
spef_nets = read_spef(arguments.spef)
def_nets = read_def_nets(arguments.def_file, read_lef_vias(arguments.tech_lef))

routed = {name: net for name, net in def_nets.items() if sum(net.length.values()) > 0}
if not routed:
    fail(f"{arguments.def_file}: no net has routed wiring")
matched = [name for name in routed if name in spef_nets]
unmatched = len(routed) - len(matched)
if not matched:
    fail(f"no routed net of {arguments.def_file} is in {arguments.spef}")
if unmatched > 0.01 * len(routed):
    fail(f"{unmatched} of {len(routed)} routed nets have no parasitics in {arguments.spef}")
extra_spef = [name for name in spef_nets if name not in def_nets]
if extra_spef:
    fail(f"{len(extra_spef)} nets of the SPEF are not in the DEF, such as {extra_spef[0]}")

signal = [name for name in matched if not routed[name].clock]
clock = [name for name in matched if routed[name].clock]
if len(signal) < arguments.min_nets:
    fail(f"only {len(signal)} routed signal nets with parasitics, fewer than {arguments.min_nets}")

# M1 and any layer without signal wiring keep the platform's values.
used = [layer for layer in ROUTING_LAYERS if sum(routed[name].length[layer] for name in signal) > 0]
kept = [layer for layer in ROUTING_LAYERS if layer not in used]


def arrays(names):
    lengths = numpy.array([[routed[name].length[layer] for layer in used] for name in names]).reshape(-1, len(used))
    vias = numpy.array([[routed[name].vias[cut] for cut in CUT_LAYERS] for name in names]).reshape(-1, len(CUT_LAYERS))
    cap = numpy.array([spef_nets[name]["ground"] + spef_nets[name]["coupling"] for name in names])
    res = numpy.array([spef_nets[name]["resistance"] for name in names])
    return lengths, vias, cap, res


lengths, via_counts, cap, res = arrays(signal)

# capacitance per um
cap_values, cap_model = fit(lengths, cap)
platform_cap = numpy.array([platform_layers[layer][1] for layer in used])

# resistance per um, via terms held or fitted
platform_res = numpy.array([platform_layers[layer][0] for layer in used])
platform_via_r = numpy.array([platform_vias[cut] for cut in CUT_LAYERS])
if arguments.via_resistance == "fixed":
    via_r = platform_via_r
    res_values, wire_model = fit(lengths, res - via_counts @ via_r)
    res_model = wire_model + via_counts @ via_r
else:
    present = via_counts.sum(axis=0) > 0
    values, res_model = fit(lengths, res, via_counts[:, present])
    res_values = values[:len(used)]
    via_r = numpy.zeros(len(CUT_LAYERS))
    via_r[present] = values[len(used):]

cap_r2, res_r2 = r_squared(cap, cap_model), r_squared(res, res_model)
zero = [layer for layer, c, r in zip(used, cap_values, res_values) if c <= 0 or r <= 0]
if zero:
    fail(f"the fit leaves no positive value on {', '.join(zero)}, too little wiring there")
if not (cap_r2 >= arguments.min_r2 and res_r2 >= arguments.min_r2):
    fail(f"capacitance R^2 {cap_r2:.3f}, resistance R^2 {res_r2:.3f}, below {arguments.min_r2}: "
         "the DEF and the SPEF may not be of the same layout")


# wire RC: per-layer values weighted by each class's length share
def wire_rc(share_lengths, resistance, capacitance):
    share = share_lengths.sum(axis=0) / share_lengths.sum()
    return share, float(share @ resistance), float(share @ capacitance)


signal_share, signal_r, signal_c = wire_rc(lengths, res_values, cap_values)

# The clock nets get values fitted on their own, because the tree's wider
# spacing gives them less coupling per um than the signal nets have.
clock_lengths, clock_vias, clock_cap, clock_res = arrays(clock)
if len(clock) >= arguments.min_clock_nets:
    clock_cap_values, clock_cap_model = fit(clock_lengths, clock_cap)
    clock_res_values, _ = fit(clock_lengths, clock_res - clock_vias @ via_r)
    clock_share, clock_r, clock_c = wire_rc(clock_lengths, clock_res_values, clock_cap_values)
    clock_note = (f"fitted on the {len(clock)} clock nets alone "
                  f"(capacitance R^2 {r_squared(clock_cap, clock_cap_model):.3f})")
else:
    clock_r, clock_c = platform_wire["clock"]
    clock_note = f"the platform's, {len(clock)} clock nets being too few to fit"

# totals: the layer values on every routed net against the extraction
every_length = numpy.vstack([lengths, clock_lengths])
extracted = cap.sum() + clock_cap.sum()
by_fit = (every_length @ cap_values).sum()
by_platform = (every_length @ platform_cap).sum()
spef_total = sum(net["total"] for net in spef_nets.values())
spef_sum = sum(net["ground"] + net["coupling"] for net in spef_nets.values())

# report
print(f"fit_layer_rc: {len(def_nets)} nets in the DEF, {len(routed)} routed, {len(matched)} with parasitics "
      f"({len(signal)} signal, {len(clock)} clock); {len(spef_nets)} nets in the SPEF")
print("fit_layer_rc: layer  length um  share   R fit    platform   C fit    platform   (kohm/um, fF/um)")
for column, layer in enumerate(used):
    print(f"fit_layer_rc: {layer:5s} {lengths[:, column].sum():10.1f} {100 * signal_share[column]:5.1f}%  "
          f"{res_values[column]:.5f}  {platform_res[column]:.5f}    {cap_values[column]:.5f}  {platform_cap[column]:.5f}")
for layer in kept:
    print(f"fit_layer_rc: {layer:5s} no routed wire, the platform's values stay")
print(f"fit_layer_rc: vias {arguments.via_resistance}: " +
      " ".join(f"{cut} {value * 1e3:.2f}" for cut, value in zip(CUT_LAYERS, via_r)) + " ohm")
print(f"fit_layer_rc: signal nets: capacitance R^2 {cap_r2:.4f}, resistance R^2 {res_r2:.4f}")
print(f"fit_layer_rc: signal nets: C extracted {cap.sum() / 1e3:.3f} pF, by the fit {cap_model.sum() / 1e3:.3f} pF "
      f"({percent(cap_model.sum(), cap.sum())}), by the platform {(lengths @ platform_cap).sum() / 1e3:.3f} pF "
      f"({percent((lengths @ platform_cap).sum(), cap.sum())})")
platform_signal_res = (lengths @ platform_res + via_counts @ platform_via_r).sum()
print(f"fit_layer_rc: signal nets: R extracted {res.sum():.1f} kohm, by the fit {res_model.sum():.1f} kohm "
      f"({percent(res_model.sum(), res.sum())}), by the platform {platform_signal_res:.1f} kohm "
      f"({percent(platform_signal_res, res.sum())})")
if len(clock) >= arguments.min_clock_nets:
    print("fit_layer_rc: clock nets: layer share, R, C: " + ", ".join(
        f"{layer} {100 * share:.1f}% {r:.5f} {c:.5f}"
        for layer, share, r, c in zip(used, clock_share, clock_res_values, clock_cap_values)))
if len(clock):
    clock_by_layers = (clock_lengths @ cap_values).sum()
    print(f"fit_layer_rc: clock nets: C extracted {clock_cap.sum() / 1e3:.3f} pF, by the layer values "
          f"{clock_by_layers / 1e3:.3f} pF ({percent(clock_by_layers, clock_cap.sum())}), "
          f"by the clock wire RC {clock_c * clock_lengths.sum() / 1e3:.3f} pF")
print(f"fit_layer_rc: routed nets: C extracted {extracted / 1e3:.3f} pF, by the layer values {by_fit / 1e3:.3f} pF "
      f"({percent(by_fit, extracted)}), by the platform {by_platform / 1e3:.3f} pF ({percent(by_platform, extracted)})")
print(f"fit_layer_rc: whole SPEF: sum of *CAP {spef_sum / 1e3:.3f} pF, of *D_NET totals {spef_total / 1e3:.3f} pF")
print(f"fit_layer_rc: wire RC signal {signal_r:.5f} kohm/um {signal_c:.5f} fF/um "
      f"(platform {platform_wire['signal'][0]:.5f}, {platform_wire['signal'][1]:.5f}); "
      f"clock {clock_r:.5f} kohm/um {clock_c:.5f} fF/um "
      f"(platform {platform_wire['clock'][0]:.5f}, {platform_wire['clock'][1]:.5f})")

# the RC file
if arguments.via_resistance == "fixed":
    via_note = "the via resistances held at the platform's values"
else:
    via_note = "fitted via terms (" + ", ".join(f"{cut} {value * 1e3:.1f}" for cut, value in zip(CUT_LAYERS, via_r)) + " ohm)"
header = [
    f"# Generated by scripts/fit_layer_rc.py from {project_path(arguments.def_file)}",
    f"# and {project_path(arguments.spef)} ({arguments.source_name}).",
    f"# Layer values fitted over {len(signal)} signal nets with {via_note}:",
    f"# capacitance R^2 {cap_r2:.3f}, resistance R^2 {res_r2:.3f}.",
    f"# Wire capacitance of the {len(matched)} routed nets: {by_fit / 1e3:.2f} pF by these layer values,",
    f"# {extracted / 1e3:.2f} pF extracted ({percent(by_fit, extracted)}), {by_platform / 1e3:.2f} pF by the platform's ({percent(by_platform, extracted)}).",
    f"# Clock wire RC {clock_note}.",
    "# Units as in the platform's setRC.tcl (kohm/um, fF/um), which keeps the via resistances.",
]
if kept:
    header.append(f"# No routed wire on {', '.join(kept)}, so the platform's values stay there.")
body = []
for layer in ROUTING_LAYERS:
    if layer in used:
        resistance, capacitance = res_values[used.index(layer)], cap_values[used.index(layer)]
    else:
        resistance, capacitance = platform_layers[layer]
    body.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
body.append(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}")
body.append(f"set_wire_rc -clock -resistance {clock_r:.5E} -capacitance {clock_c:.5E}")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w", newline="\n") as handle:
    handle.write("\n".join(header + body) + "\n")
print(f"fit_layer_rc: wrote {arguments.out}")
