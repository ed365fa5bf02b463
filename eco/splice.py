#!/usr/bin/env python3
"""Splices the changed nets of the scratch routing session into the start's DEF.

Every line of the start's DEF stays as it is, except the NETS count and the
entries of the changed nets, which are taken whole (pins and wiring) from the
scratch DEF; nets that the change adds follow the last net. A net that the
change cut (--cuts) keeps what stays of its old wire, as the cut DEF holds
it, beside its new wiring. Fails when a
changed net is missing from the scratch DEF or has no wiring there, when the
scratch DEF holds a regular net that is not in the list, or when the start
holds a listed net twice.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines, path):
    try:
        first = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        last = next(i for i in range(first, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice: FAIL no NETS section in {path}")
    return first, last


def entries(lines, first, last, path):
    """Net name -> (start line, end line) of its entry, in order."""
    found = {}
    index = first + 1
    while index < last:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"splice: FAIL {path}:{index + 1}: unreadable line in NETS")
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
            if end >= last:
                sys.exit(f"splice: FAIL {path}: net {match.group(1)} has no end")
        name = match.group(1).replace("\\", "")
        if name in found:
            sys.exit(f"splice: FAIL {path}: net {name} is listed twice")
        found[name] = (index, end)
        index = end + 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("scratch")
    parser.add_argument("changed", help="file with one changed net's name a line")
    parser.add_argument("--cut-def", help="the start's DEF with the cuts made (eco/cut.py)")
    parser.add_argument("--cuts", help="eco/cuts.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cut_nets = set()
    if args.cuts:
        cut_nets = {line.split("\t")[0] for line in open(args.cuts) if line.strip() and not line.startswith("#")}
        if not args.cut_def:
            sys.exit("splice: FAIL --cuts needs --cut-def")

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    missing_cuts = sorted(cut_nets - set(changed))
    if missing_cuts:
        sys.exit(f"splice: FAIL cut nets {missing_cuts} are not among the changed nets")
    start = open(args.start).read().splitlines(keepends=True)
    scratch = open(args.scratch).read().splitlines(keepends=True)
    start_first, start_last = nets_section(start, args.start)
    scratch_first, scratch_last = nets_section(scratch, args.scratch)
    start_nets = entries(start, start_first, start_last, args.start)
    scratch_nets = entries(scratch, scratch_first, scratch_last, args.scratch)

    # the held nets stand in the scratch DEF as special wiring, and in its NETS
    # section with their pins only
    extra = sorted(name for name, (begin, end) in scratch_nets.items()
                   if name not in changed and "+ ROUTED" in "".join(scratch[begin:end + 1]))
    if extra:
        sys.exit(f"splice: FAIL the scratch DEF routes {len(extra)} nets that the change does not list, such as {extra[:5]}")
    new_text = {}
    for name in changed:
        if name not in scratch_nets:
            sys.exit(f"splice: FAIL changed net {name} is missing from the scratch DEF")
        begin, end = scratch_nets[name]
        text = "".join(scratch[begin:end + 1])
        if "+ ROUTED" not in text:
            sys.exit(f"splice: FAIL changed net {name} has no wiring in the scratch DEF")
        if name in cut_nets:
            cut = open(args.cut_def).read().splitlines(keepends=True)
            cut_first, cut_last = nets_section(cut, args.cut_def)
            cut_entries = entries(cut, cut_first, cut_last, args.cut_def)
            if name not in cut_entries:
                sys.exit(f"splice: FAIL cut net {name} is missing from {args.cut_def}")
            begin, end = cut_entries[name]
            stub = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line) for line in cut[begin + 1:end + 1]]
            if not stub or "ROUTED" in cut[begin]:
                sys.exit(f"splice: FAIL cut net {name} has no wiring of its own lines in {args.cut_def}")
            text = text.rstrip().rstrip(";").rstrip() + "\n" + "".join(stub)
        new_text[name] = text

    replace = {start_nets[name][0]: (start_nets[name][1], name) for name in changed if name in start_nets}
    added = [name for name in changed if name not in start_nets]
    out = start[:start_first]
    count = int(re.match(r"^NETS (\d+) ;", start[start_first]).group(1))
    if count != len(start_nets):
        sys.exit(f"splice: FAIL {args.start} says NETS {count} and lists {len(start_nets)}")
    out.append(f"NETS {count + len(added)} ;\n")
    index = start_first + 1
    while index < start_last:
        if index in replace:
            end, name = replace[index]
            out.append(new_text[name])
            index = end + 1
        else:
            out.append(start[index])
            index += 1
    for name in added:
        out.append(new_text[name])
    out.extend(start[start_last:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replace)} nets of the start replaced and {len(added)} added, from {args.scratch}, into {args.out}")


if __name__ == "__main__":
    main()
