#!/usr/bin/env python3
# ============================================================================
# async_assert.py    RTL copy whose region resets assert with the pin
# ============================================================================

import json
import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: async_assert.py DESIGN_JSON OUT_DIR")
    design, out_dir = sys.argv[1], sys.argv[2]
    files = json.load(open(design))["files"]

    # Copy the RTL
    copied = []
    for name in files:
        target = os.path.join(out_dir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)
        copied.append(target)

    # The pin is ANDed into the output of the region copy, which every region
    # of both domains takes its reset from, so that each region reset falls
    # with the pin and still rises on the clock edge. A fault in the
    # synchronizer would be masked by the copies.
    copy = [path for path in copied if os.path.basename(path) == "vdec_reset_copy.sv"]
    if len(copy) != 1:
        sys.exit("async_assert.py: vdec_reset_copy.sv is not in the file list")
    text = open(copy[0]).read()
    pattern = re.compile(r"^(\s*assign\s+reset_n\s*=\s*)(.+?);", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        sys.exit("async_assert.py: no single 'assign reset_n' line in vdec_reset_copy.sv")
    text = pattern.sub(r"\1(\2) & reset_n_async;", text)
    open(copy[0], "w").write(text)

    print(" ".join(copied))


if __name__ == "__main__":
    main()
