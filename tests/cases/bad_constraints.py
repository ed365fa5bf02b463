#!/usr/bin/env python3
"""Bad inputs for the layout flow's constraint checks, made from the func SDC.

usage: bad_constraints.py FUNC.sdc OUT_DIR
unmatched.sdc names a port that does not exist (evt_membr*), and
unconstrained.sdc leaves the grant outputs without an output delay.
"""
import os
import sys

source, out = sys.argv[1], sys.argv[2]
text = open(source).read()
os.makedirs(out, exist_ok=True)

unmatched = text.replace("evt_member*", "evt_membr*", 1)
unconstrained = "\n".join(line for line in text.splitlines() if "$grant_outputs" not in line
                          or not line.startswith("set_output_delay")) + "\n"
if unmatched == text or unconstrained == text:
    sys.exit("bad_constraints: the func SDC no longer has the lines these cases change")
open(os.path.join(out, "unmatched.sdc"), "w").write(unmatched)
open(os.path.join(out, "unconstrained.sdc"), "w").write(unconstrained)
