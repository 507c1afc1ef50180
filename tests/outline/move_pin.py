#!/usr/bin/env python3
# ==============================================================================
# move_pin.py    Copy of a layout or abstract with one pin moved
# ==============================================================================
"""move_pin.py IN OUT PIN: PIN moves 4.8 um along its edge in a DEF, or its
shapes 4.8 um right in a LEF abstract."""

import re
import sys

source, target, pin = sys.argv[1:]
text = open(source).read()
if source.endswith(".def"):
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 4800) + m.group(3), text, count=1)
else:
    block = re.search(r"^\s*PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\s*$", text, re.M | re.S)
    count = 0
    if block:
        def shift(match):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            return f"RECT {x0 + 4.8:.3f} {y0:.3f} {x1 + 4.8:.3f} {y1:.3f}"
        moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shift, block.group(0))
        text = text[:block.start()] + moved + text[block.end():]
if not count:
    sys.exit(f"pin {pin} not found in {source}")
open(target, "w").write(text)
