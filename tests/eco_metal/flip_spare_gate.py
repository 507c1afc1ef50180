#!/usr/bin/env python3
# ============================================================================
# flip_spare_gate.py    Deliberate fault: one spare XNOR of a patch is XOR
# ============================================================================
"""Copies a netlist with the first sg13g2_xnor2_1 spare that a metal patch
uses replaced by sg13g2_xor2_1, for the failing case of the trial's
equivalence with the patched RTL.
Usage: flip_spare_gate.py METAL.tsv IN.v OUT.v
"""

import re
import sys

used = [line.split("\t")[1] for line in open(sys.argv[1])
        if line.startswith("use\t") and line.split("\t")[2] == "sg13g2_xnor2_1"]
if not used:
    sys.exit("flip_spare_gate: the metal patch uses no sg13g2_xnor2_1 spare")
name = used[0]

text = open(sys.argv[2]).read()
match = re.search(r"sg13g2_xnor2_1 %s \(" % re.escape(name), text)
if match is None:
    sys.exit(f"flip_spare_gate: no instance {name} in {sys.argv[2]}")
end = text.index(";", match.end())
body = text[match.end():end].replace(".Y(", ".X(")
text = text[:match.start()] + f"sg13g2_xor2_1 {name} (" + body + text[end:]
open(sys.argv[3], "w").write(text)
print(f"flip_spare_gate: {name} is now an XOR")
