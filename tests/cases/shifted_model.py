#!/usr/bin/env python3
"""Bad input for the timing read-back: a model whose evt_valid setup is 20 ps late.

usage: shifted_model.py GOOD.lib BAD.lib
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
pin = text.find('pin("evt_valid")')
group = text.find("setup_rising;", pin)
end = text.find("timing()", group)
if pin < 0 or group < 0 or group > text.find("    pin(", pin + 1):
    sys.exit(f"shifted_model: no setup group on evt_valid in {good}")


def shifted(row):
    return '"' + ",".join(f"{float(value) + 20:.2f}" for value in row.group(1).split(",")) + '"'


table = re.sub(r'"([-0-9.,]+)"', shifted, text[group:end])
open(bad, "w").write(text[:group] + table + text[end:])
