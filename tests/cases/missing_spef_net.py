#!/usr/bin/env python3
"""Bad input for the netlist read-back: parasitics with the first net that has a load left out.

usage: missing_spef_net.py GOOD.spef BAD.spef
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.MULTILINE))
for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END[ \t]*\n", text, re.MULTILINE | re.DOTALL):
    if re.search(r"^\*(I \S+ I|P \S+ O)\b", net.group(0), re.MULTILINE):
        open(bad, "w").write(text[:net.start()] + text[net.end():])
        print(f"missing_spef_net: left out net {names.get(net.group(1), net.group(1))}")
        break
else:
    sys.exit(f"missing_spef_net: no net with a load in {good}")
