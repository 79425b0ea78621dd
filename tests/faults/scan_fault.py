#!/usr/bin/env python3
# deliberate test bug: the first scan flop of the netlist gets its scan
# enable tied low, so that it captures D while the chain shifts
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"SDFH\w+\s+(\S+)\s*\(([^;]*?)\.SE\(([^)]*)\)", text)
if not match:
    sys.exit(f"scan_fault: no scan flop with an SE pin in {source}")
start, end = match.span(3)
open(target, "w").write(text[:start] + "1'b0" + text[end:])
print(f"scan_fault: SE of {match.group(1)} tied low (was {match.group(3).strip()}), in {target}")
