#!/usr/bin/env python3
# ============================================================================
# drop_reset.py    Netlist copy with the lat_valid flop unreset
# ============================================================================
"""Writes a copy of a netlist in which the flop that drives lat_valid has its
reset tied off, a deliberate fault for the four-state reset check."""

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
text = open(netlist_in).read()
match = re.search(r"\(\.Q\(lat_valid\),(.*?)\);", text, re.S)
if match is None:
    sys.exit("drop_reset: no flop drives lat_valid")
body = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(1), count=1)
if body == match.group(1):
    sys.exit("drop_reset: the lat_valid flop has no reset pin")
text = text[:match.start(1)] + body + text[match.end(1):]
open(netlist_out, "w").write(text)
print("drop_reset: reset of the lat_valid flop tied off")
