#!/usr/bin/env python3
# Usage: tests/cases/scan_broken.py NETLIST BAD_NETLIST
# Ties the SI pin of the middle scan flop in the file low, which cuts one chain.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.S | re.M))
if not flops:
    sys.exit("scan_broken: no scan flops in the netlist")
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"scan_broken: no SI connection on {flop.group(1)}")
open(target, "w").write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"scan_broken: SI of {flop.group(1)} tied low")
