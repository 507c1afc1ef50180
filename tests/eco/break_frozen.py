#!/usr/bin/env python3
# ============================================================================
# break_frozen.py    Deliberate faults in a copy of an ECO's DEF
# ============================================================================
"""Copies a final DEF with four frozen objects changed, for the frozen
check's failing case: the first scan flop moved by one site, the first pin
moved by one track, one segment of the first supply net dropped, and one
coordinate of the first routed net that the ECO did not leave free shifted.
Usage: break_frozen.py IN.def RELEASED.txt OUT.def
"""

import re
import sys

text = open(sys.argv[1]).read()
released = {line.strip().replace("\\", "") for line in open(sys.argv[2]) if line.strip()}
faults = []

flop = re.compile(r"^(\s*- \S+ sg13g2_sdfrbpq_\d+ \+ PLACED \( )(\d+)( \d+ \) \w+ ;)$", re.M)
match = flop.search(text)
text = text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}" + text[match.end():]
faults.append("flop moved")

pins = text.index("\nPINS ")
pin = re.compile(r"(\+ PLACED \( )(\d+)( \d+ \))")
match = pin.search(text, pins)
text = text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}" + text[match.end():]
faults.append("pin moved")

grid = text.index("\nSPECIALNETS ")
segment = re.compile(r"\n\s+NEW Metal\d[^\n]*")
match = segment.search(text, grid)
text = text[:match.start()] + text[match.end():]
faults.append("supply segment dropped")

nets = text.index("\nNETS ")
route = re.compile(r"^    - (\S+) [^\n]*\n      \+ ROUTED (\S+) \( (\d+) ", re.M)
for match in route.finditer(text, nets):
    if match.group(1).replace("\\", "") not in released:
        start = match.start(3)
        text = text[:start] + str(int(match.group(3)) + 80) + text[match.end(3):]
        faults.append(f"route of {match.group(1)} shifted")
        break

open(sys.argv[3], "w").write(text)
print("break_frozen: " + ", ".join(faults))
