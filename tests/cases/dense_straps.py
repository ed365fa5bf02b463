#!/usr/bin/env python3
"""Bad input for the strap check: every M6 strap of a DEF doubled, half a pitch away.

usage: dense_straps.py GOOD.def BAD.def [SHIFT_DBU]
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
shift = int(sys.argv[3]) if len(sys.argv) > 3 else 2700
text = open(good).read()
stripe = re.compile(r"^(\s*)NEW M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$", re.MULTILINE)


def doubled(match):
    indent, width, x1, y1, x2, y2 = match.groups()
    y1, y2 = int(y1) + shift, int(y2) + shift
    return f"{match.group(0)}\n{indent}NEW M6 {width} + SHAPE STRIPE ( {x1} {y1} ) ( {x2} {y2} )"


text, count = stripe.subn(doubled, text)
if count == 0:
    sys.exit(f"dense_straps: no M6 stripe in {good}")
open(bad, "w").write(text)
