#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# faulty_defs.py  Faulty copies of the final DEFs for the merge check
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# ---- Module net without wiring ----------------------------------------------
# The first routed net of the module with two or more pins loses its wiring.
text = open(args.module).read()
nets = text.index("\nNETS ")
net = re.compile(r"^    - (\S+) (\( [^;]*?\) \( [^;]*?\)) ([^;]*?)\n      \+ ROUTED [^;]*;", re.M | re.S)
match = net.search(text, nets)
if not match:
    sys.exit("faulty_defs: no routed module net of two pins")
unrouted = f"    - {match.group(1)} {match.group(2)} {match.group(3)} ;"
open(os.path.join(args.out, "module_unrouted.def"), "w").write(text[:match.start()] + unrouted + text[match.end():])
print(f"faulty_defs: module net {match.group(1)} without wiring")

# ---- Top net to a renamed module pin ----------------------------------------
text = open(args.top).read()
master = re.search(r"^DESIGN (\S+) ;", open(args.module).read(), re.M).group(1)
instance = re.search(rf"^    - (\S+) {master} ", text, re.M).group(1)
pin = re.compile(rf"\( {re.escape(instance)} (\S+) \)")
match = pin.search(text, text.index("\nNETS "))
renamed = f"( {instance} {match.group(1)}_renamed )"
open(os.path.join(args.out, "top_renamed_pin.def"), "w").write(text[:match.start()] + renamed + text[match.end():])
print(f"faulty_defs: top pin {instance}/{match.group(1)} renamed")
