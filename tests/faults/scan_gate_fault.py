#!/usr/bin/env python3
# deliberate test bug: the top's gate after slice 3's first chain end takes
# the chain on both inputs, so that scan_en no longer opens it
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cells = {}
for match in re.finditer(r"\n\s*(\w+)\s+(\S+)\s*\(([^;]*?)\);", text):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    cells[match.group(2)] = (match.group(1), pins, match.span(3))

loads = {}
for name, (cell, pins, _) in cells.items():
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

net = r"\slice3_scan_out[0]"
gate = None
for _ in range(64):
    following = [(name, pin) for name, pin in loads.get(net, []) if pin in ("A", "B")]
    if len(following) != 1:
        break
    name, pin = following[0]
    cell, pins, _ = cells[name]
    if cell.startswith("AND2x"):
        gate = (name, pin)
        break
    if not cell.startswith(("BUF", "HB")):
        break
    net = pins["Y"]
if gate is None:
    sys.exit(f"scan_gate_fault: no AND2 gate after slice 3's chain 0 in {source}")

name, pin = gate
cell, pins, (start, end) = cells[name]
other = "B" if pin == "A" else "A"
body = text[start:end].replace(f".{other}({pins[other]})", f".{other}({pins[pin]})")
open(target, "w").write(text[:start] + body + text[end:])
print(f"scan_gate_fault: {name}/{other} moved from {pins[other]} to {pins[pin]}, in {target}")
