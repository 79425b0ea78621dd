#!/usr/bin/env python3
# deliberate test bug: sign-off reports made up by hand, one set within the
# shares and one with 2.9% in the top
import json
import os
import sys

folder = sys.argv[1]
sets = {"good": {"slice": 0.42, "lookup": 0.31, "mbalen_rc": 2.3},
        "bad": {"slice": 0.42, "lookup": 0.31, "mbalen_rc": 2.9}}
for kind, drops in sets.items():
    for level, value in drops.items():
        os.makedirs(os.path.join(folder, kind, level), exist_ok=True)
        report = {"verdict": "made up", "checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": {"value": value}}}}}
        json.dump(report, open(os.path.join(folder, kind, level, "report.json"), "w"), indent=1)
