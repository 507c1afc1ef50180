#!/usr/bin/env python3
# ============================================================================
# cut_points.py    Netlist cut at the pins that a patch moved
# ============================================================================
"""Copies a netlist with every pin that the functional patch moved to a
new net driven instead by an input port of its own (eco_cut_N, numbered in
the patch's order). Cut so, the 1.1 and 1.2 netlists must be equal: they
then differ only in the logic ahead of the cut, which is the patched hash.
Usage: cut_points.py NETLIST.v PATCH.tsv OUT.v
"""

import re
import sys

netlist_path, patch_path, out_path = sys.argv[1:4]
text = open(netlist_path).read()
cuts = []
removed = set()
for line in open(patch_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "endpoint":
        if fields[1] == "port":
            sys.exit(f"FAIL cut: the patch moves output port {fields[2]}, which this cut does not handle")
        cuts.append((fields[1], fields[2]))
    elif fields[0] == "remove":
        removed.add(fields[1])

# A moved pin on a cell that the patch then removes belongs to the old hash
# itself, so it is not cut
cuts = [cut for cut in cuts if cut[0] not in removed]
if not cuts:
    sys.exit("FAIL cut: the patch moves no pin")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


for index, (instance, pin) in enumerate(cuts):
    head = re.compile(r"\n\s*\w+\s+" + re.escape(escaped(instance)) + r"\s*\(")
    match = head.search(text)
    if match is None:
        sys.exit(f"FAIL cut: instance {instance} is not in {netlist_path}")
    end = text.index(";", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    found = connection.findall(body)
    if len(found) != 1:
        sys.exit(f"FAIL cut: pin {pin} of {instance} is connected {len(found)} times in {netlist_path}")
    body = connection.sub(f".{pin}(eco_cut_{index})", body)
    text = text[:match.end()] + body + text[end:]

ports = ", ".join(f"eco_cut_{index}" for index in range(len(cuts)))
header = re.compile(r"(module\s+vdec\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if match is None:
    sys.exit("FAIL cut: no module vdec")
declarations = "".join(f"\n  input eco_cut_{index};" for index in range(len(cuts)))
text = text[:match.start()] + match.group(1) + match.group(2) + ", " + ports + match.group(3) + declarations + text[match.end():]
open(out_path, "w").write(text)
print(f"cut: {len(cuts)} pins of {netlist_path} driven by eco_cut ports")
