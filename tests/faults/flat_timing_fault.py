#!/usr/bin/env python3
# deliberate test bug: a copy of the top's constraints with core_clk at
# 300 ps in place of 1000, so that setup must fail
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "  set core_period 1000\n"
if text.count(line) != 1:
    sys.exit(f"flat_timing_fault: no single '{line.strip()}' in {source}")
open(target, "w").write(text.replace(line, "  set core_period 300\n"))
