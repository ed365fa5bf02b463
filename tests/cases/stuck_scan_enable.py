#!/usr/bin/env python3
"""Bad input for the scan shift check: one flop in the middle of a chain with its
scan enable tied low, so it takes functional data while the chain shifts.

usage: stuck_scan_enable.py GOOD.v CHAINS.txt BAD.v [CHAIN]
"""
import re
import sys

good, chains, bad = sys.argv[1:4]
wanted = sys.argv[4] if len(sys.argv) > 4 else "3"
flops = None
for line in open(chains):
    words = [word for word in re.split(r"[\s,;:]+", line.split("#", 1)[0]) if word]
    if words and re.sub(r"\D", "", words[0]) == wanted and len(words) > 4:
        flops = words[3:]
if not flops:
    sys.exit(f"stuck_scan_enable: no chain {wanted} in {chains}")
victim = flops[len(flops) // 2].replace("\\", "")

text = open(good).read()
instance = re.compile(r"^(\s*SDF\w+\s+\\?" + re.escape(victim) + r"\s+\()(.*?)(\);)", re.M | re.S)
match = instance.search(text)
if not match:
    sys.exit(f"stuck_scan_enable: no scan flop {victim} in {good}")
body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2))
if count != 1:
    sys.exit(f"stuck_scan_enable: {victim} has no SE pin")
text = text[:match.start(2)] + body + text[match.end(2):]
open(bad, "w").write(text)
print(f"stuck_scan_enable: {victim} in chain {wanted} has SE tied low")
