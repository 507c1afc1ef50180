#!/usr/bin/env python3
# ============================================================================
# miswire_spare_flop.py    Deliberate fault: a spare flop's D miswired
# ============================================================================
"""Copies a netlist with the D pin of the first spare flop that a metal
patch puts in a register's place moved onto the net of its own RESET_B, for
the failing case of the spare-flop form's equivalence with the patched RTL.
Usage: miswire_spare_flop.py PAIRS.tsv IN.v OUT.v
"""

import re
import sys

pairs = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
if not pairs:
    sys.exit("miswire_spare_flop: the metal patch puts no spare flop in a register's place")
register, name = pairs[0]

text = open(sys.argv[2]).read()
match = re.search(r"\s%s \(" % re.escape(name), text)
if match is None:
    sys.exit(f"miswire_spare_flop: no instance {name} in {sys.argv[2]}")
end = text.index(";", match.end())
body = text[match.end():end]
reset = re.search(r"\.RESET_B\(([^)]*)\)", body)
data = re.search(r"\.D\(([^)]*)\)", body)
if reset is None or data is None:
    sys.exit(f"miswire_spare_flop: {name} has no D or RESET_B connection")
body = body[:data.start()] + f".D({reset.group(1)})" + body[data.end():]
text = text[:match.end()] + body + text[end:]
open(sys.argv[3], "w").write(text)
print(f"miswire_spare_flop: {name} (for {register}) has D on {reset.group(1).strip()} in place of {data.group(1).strip()}")
