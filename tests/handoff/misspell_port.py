#!/usr/bin/env python3
# ============================================================================
# misspell_port.py    Deliberate fault: one port name misspelled in an SDC
# ============================================================================
"""Copies an SDC with the first single-bit port of an input delay
misspelled (its last two letters but one swapped), for the read-back
check's failing case.
Usage: misspell_port.py IN.sdc OUT.sdc
"""

import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"^set_input_delay .*\[get_ports \{([a-z_]+)\}\]$", re.MULTILINE)
match = pattern.search(text)
if match is None:
    sys.exit("misspell_port: no input delay on a single-bit port")
name = match.group(1)
wrong = name[:-3] + name[-2] + name[-3] + name[-1]
line = match.group(0).replace("{" + name + "}", "{" + wrong + "}")
text = text[:match.start()] + line + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"misspell_port: {name} is now {wrong} on the line of its input delay")
