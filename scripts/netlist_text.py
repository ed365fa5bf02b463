"""Structural Verilog reader shared by the own netlist checks (gate-level netlists only)."""
import re


class NetlistError(Exception):
    pass


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
            "parameter", "localparam", "genvar", "defparam", "specify", "timescale"}


def net_name(text):
    """One spelling for a net: escapes and spaces dropped (\\a[3]  -> a[3])."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def split_top(text, separator):
    """Split at separators outside brackets and escaped names."""
    parts, depth, current = [], 0, []
    for token in re.findall(r"\\\S+|[(){}\[\];,]|[^\\(){}\[\];,]+", text):
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(token)
    parts.append("".join(current))
    return parts


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []
        self.assigns = []
        self.ports = {}


def strip_comments(text):
    return re.sub(r"(\\\S+)|//[^\n]*|/\*.*?\*/", lambda match: match.group(1) or " ", text, flags=re.DOTALL)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error.strerror}")
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.DOTALL):
        module = Module(net_name(match.group(1)))
        body = match.group(2)
        header_end = body.find(";")
        for statement in split_top(body[header_end + 1:], ";"):
            statement = statement.strip()
            if not statement:
                continue
            first = re.match(IDENTIFIER, statement)
            if first and first.group(0) in ("input", "output", "inout"):
                declaration = re.match(r"(\w+)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                                       statement, re.DOTALL)
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for name in split_top(declaration.group(5), ","):
                    module.ports[net_name(name)] = (declaration.group(1), width)
                continue
            if not first or first.group(0) in KEYWORDS or statement.startswith("`"):
                continue
            if first.group(0) == "assign":
                for pair in split_top(statement[len("assign"):], ","):
                    if "=" in pair:
                        left, right = pair.split("=", 1)
                        module.assigns.append((net_name(left), net_name(right)))
                continue
            instance = re.match(rf"({IDENTIFIER})\s*(#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(\[[^\]]*\])?\s*\((.*)\)\s*$",
                                statement, re.DOTALL)
            if not instance:
                raise NetlistError(f"{path}: can't read the statement '{statement[:80]}'")
            pins = {}
            for position, connection in enumerate(split_top(instance.group(5), ",")):
                connection = connection.strip()
                if not connection:
                    continue
                named = re.match(r"\.\s*(\w+)\s*\((.*)\)\s*$", connection, re.DOTALL)
                if named:
                    pins[named.group(1)] = net_name(named.group(2))
                else:
                    pins[position] = net_name(connection)
            module.instances.append(Instance(net_name(instance.group(1)), net_name(instance.group(3)), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, wanted=None):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"no module {wanted}")
        return modules[wanted]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules: {' '.join(tops[:4])}")
    return modules[tops[0]]


def leaf_counts(modules, top):
    """Leaf masters below top, each counted once for every instance of its parents."""
    counts = {}
    def walk(module, multiplier, depth):
        if depth > 64:
            raise NetlistError("hierarchy too deep")
        for instance in module.instances:
            if instance.master in modules:
                walk(modules[instance.master], multiplier, depth + 1)
            else:
                counts[instance.master] = counts.get(instance.master, 0) + multiplier
    walk(top, 1, 0)
    return counts
