#!/usr/bin/env python3
# ============================================================================
# flip_patch_gate.py    Deliberate fault: one XNOR of the patch becomes XOR
# ============================================================================
"""Copies a netlist with the first sg13g2_xnor2_1 of the functional patch
(instance eco_func_N) replaced by sg13g2_xor2_1, whose output is X, for
the failing case of
the patched netlist's equivalence with the patched RTL.
Usage: flip_patch_gate.py IN.v OUT.v
"""

import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"sg13g2_xnor2_1 (eco_func_\d+) \(")
match = pattern.search(text)
if match is None:
    sys.exit("flip_patch_gate: no sg13g2_xnor2_1 of the patch in the netlist")
end = text.index(";", match.end())
body = text[match.end():end].replace(".Y(", ".X(")
text = text[:match.start()] + f"sg13g2_xor2_1 {match.group(1)} (" + body + text[end:]
open(sys.argv[2], "w").write(text)
print(f"flip_patch_gate: {match.group(1)} is now an XOR")
