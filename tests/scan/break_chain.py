#!/usr/bin/env python3
# ============================================================================
# break_chain.py    Netlist copy with one scan link of chain 3 cut
# ============================================================================
"""Writes a copy of a netlist in which the tenth flop of chain 3 takes a
constant on its scan input, a deliberate fault for the scan shift test."""

import re
import sys

chains_file, netlist_in, netlist_out = sys.argv[1:4]
flops = [line.split(None, 1)[1].strip() for line in open(chains_file) if line.split()[0] == "3"]
victim = flops[9]
text = open(netlist_in).read()
# the instance text runs from its escaped name to the closing ");"
plain = victim.replace("\\", "")
pattern = re.escape(plain).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
match = re.search(r"(\\?" + pattern + r"\s*\()(.*?\);)", text, re.S)
if match is None:
    sys.exit(f"break_chain: {victim} not found")
body = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(2), count=1)
if body == match.group(2):
    sys.exit(f"break_chain: {victim} has no scan input")
text = text[:match.start(2)] + body + text[match.end(2):]
open(netlist_out, "w").write(text)
print(f"break_chain: scan input of {victim} tied to 0")
