#!/usr/bin/env python3
# ============================================================================
# invert_buffer.py    Deliberate fault: one data buffer becomes an inverter
# ============================================================================
"""Copies a netlist with its first sg13g2_buf_1 that drives a data net
replaced by sg13g2_inv_1, for the equivalence check's failing case.
Usage: invert_buffer.py IN.v OUT.v
"""

import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"sg13g2_buf_1 (\S+) \(\.A\(([^)]*)\),\s*\.X\(([^)]*)\)\);")
match = pattern.search(text)
if match is None:
    sys.exit("invert_buffer: no sg13g2_buf_1 in the netlist")
name, source, sink = match.groups()
fault = f"sg13g2_inv_1 {name} (.A({source}),\n    .Y({sink}));"
text = text[:match.start()] + fault + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"invert_buffer: {name} now inverts {source.strip()} onto {sink.strip()}")
