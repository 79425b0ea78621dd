#!/usr/bin/env python3
# deliberate test bug: the output buffer's write index loses its reset, so
# that out_valid stays X after reset in a copy of the RTL
import json
import os
import shutil
import sys

design_file, folder = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
os.makedirs(folder, exist_ok=True)
copied = []
for path in design["files"]:
    target = os.path.join(folder, path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy(path, target)
    copied.append(target)
for include in design.get("inc", []):
    for name in os.listdir(include):
        if name.endswith(".vh"):
            os.makedirs(os.path.join(folder, include), exist_ok=True)
            shutil.copy(os.path.join(include, name), os.path.join(folder, include, name))

edited = os.path.join(folder, "rtl/rc_out_buffer.v")
text = open(edited).read()
line = "      write_index <= {INDEX_BITS{1'b0}};\n"
if text.count(line) != 1:
    sys.exit(f"four_state_fault: the reset of write_index in {edited} is not where expected")
open(edited, "w").write(text.replace(line, "", 1))

design["files"] = copied
design["inc"] = [os.path.join(folder, include) for include in design.get("inc", [])]
json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
print(f"four_state_fault: write_index without reset in {edited}")
