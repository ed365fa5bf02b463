#!/usr/bin/env python3
"""Takes the routing elements listed in eco/cuts.tsv off their nets in a DEF.

Writes the start's DEF again with those elements removed and every other line
as it is. Fails when a listed element is not found exactly once in its net,
or when a net would be left with no wiring.
"""
import argparse
import re
import sys


def read_cuts(path):
    cuts = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"cut: FAIL {path}:{number}: unreadable line")
        cuts.setdefault(fields[0], []).append(fields[1].strip())
    return cuts


def element(line):
    """A routing line without its NEW or + ROUTED and its closing semicolon."""
    text = line.strip()
    text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
    return re.sub(r"\s*;$", "", text).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("cuts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cuts = read_cuts(args.cuts)
    if not cuts:
        print(f"cut: {args.cuts} lists no cut; the start is copied as it is")
    lines = open(args.start).read().splitlines(keepends=True)
    out = []
    index = 0
    in_nets = False
    done = set()
    while index < len(lines):
        line = lines[index]
        if re.match(r"^NETS \d+ ;", line):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = re.match(r"^\s*- (\S+)", line) if in_nets else None
        name = match.group(1).replace("\\", "") if match else None
        if name not in cuts:
            out.append(line)
            index += 1
            continue
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        head = lines[index]
        routing = lines[index + 1:end + 1]
        if "+ ROUTED" in head or not routing or "+ ROUTED" not in routing[0]:
            sys.exit(f"cut: FAIL net {name}: its wiring does not start on a line of its own")
        kept = []
        for wanted in cuts[name]:
            hits = [i for i, text in enumerate(routing) if element(text) == wanted]
            if len(hits) != 1:
                sys.exit(f"cut: FAIL net {name}: '{wanted}' found {len(hits)} times")
        kept = [text for text in routing if element(text) not in cuts[name]]
        if not kept:
            sys.exit(f"cut: FAIL net {name} would keep no wiring")
        indent = re.match(r"^(\s*)", routing[0]).group(1)
        kept = [indent + ("+ ROUTED " if i == 0 else "NEW ") + element(text) + "\n" for i, text in enumerate(kept)]
        kept[-1] = kept[-1].rstrip("\n") + " ;\n"
        out.append(head)
        out.extend(kept)
        done.add(name)
        print(f"cut: net {name}: {len(cuts[name])} elements taken off, {len(kept)} kept")
        index = end + 1
    missing = sorted(set(cuts) - done)
    if missing:
        sys.exit(f"cut: FAIL nets {missing} are not in {args.start}")
    with open(args.out, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main()
