#!/usr/bin/env python3
# ==============================================================================
# early_memory_pin.py    Copy of a layout with a memory clock pin on the root
# ==============================================================================
"""early_memory_pin.py IN.def OUT.def INSTANCE PIN ROOT_NET: the memory pin
leaves its clock net and joins ROOT_NET, without a wire."""

import re
import sys

source, target, instance, pin, root = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("END NETS")
nets = text[start:end].split(";\n")
connection = f"( {instance} {pin} )"
moved = joined = 0
for index, body in enumerate(nets):
    if connection in body and not body.lstrip().startswith(f"- {root} "):
        nets[index] = body.replace(" " + connection, "", 1)
        moved += 1
for index, body in enumerate(nets):
    match = re.match(r"(\s*- " + re.escape(root) + r" \( \S+ \S+ \))", body)
    if match:
        nets[index] = match.group(1) + " " + connection + body[match.end():]
        joined += 1
if moved != 1 or joined != 1:
    sys.exit(f"{connection}: {moved} nets left and {joined} joined, one each expected")
open(target, "w").write(text[:start] + ";\n".join(nets) + text[end:])
