#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

# shares of the 3% static drop per rail, from the specification's section
# Power and IR drop
SHARES = {"slice": 0.5, "lookup": 0.5, "mbalen_rc": 2.5}
TOTAL = 3.0
PARTITIONS = ("slice", "lookup")

passed = 0
failed = 0


def result(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")


def figure(path):
    """The drop that signoff's check ir reported, or the reason there is none."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} has no check ir (a run with --only that left it out?)"
    value = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if value is None:
        return None, f"check ir in {path} gave no ir_drop_pct (status {check.get('status')})"
    return float(value), f"check ir {check.get('status')}, run of {time.strftime('%Y-%m-%d %H:%M', time.gmtime(os.path.getmtime(path)))} UTC"


def spread(folder):
    """The top's drop from scripts/ir_spread.tcl (the worse rail), or the
    reason there is none."""
    values = []
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.txt")
        try:
            fields = open(path).read().split()
        except OSError as error:
            return None, f"cannot read {path}: {error}"
        if len(fields) != 2 or fields[0] != net:
            return None, f"unparsed {path}"
        try:
            values.append(float(fields[1]))
        except ValueError:
            return None, f"unparsed {path}"
    return max(values), f"scripts/ir_spread.tcl in {folder}, the worse of VDD and VSS"


def main():
    parser = argparse.ArgumentParser()
    for level in SHARES:
        parser.add_argument(f"--{level}", default=f"build/signoff/{level}/report.json", help=f"report.json of {level}")
    # signoff's check ir draws a partition's current at the middle of each
    # of its supply pins; the top's figure is then the own check's
    parser.add_argument("--top-spread", help="folder of scripts/ir_spread.tcl's results, for the top's figure")
    args = parser.parse_args()

    drops = {}
    for level, share in SHARES.items():
        if level == "mbalen_rc" and args.top_spread:
            value, source = spread(args.top_spread)
            if value is None:
                result(level, False, source)
                continue
            drops[level] = value
            result(level, value <= share, f"static drop {value:.3f}% of the supply (share {share}%), {source}")
            continue
        path = getattr(args, level)
        if not os.path.isfile(path):
            result(level, False, f"no file {path}")
            continue
        value, source = figure(path)
        if value is None:
            result(level, False, source)
            continue
        drops[level] = value
        result(level, value <= share, f"static drop {value:.3f}% of the supply (share {share}%), {source}")

    if "mbalen_rc" in drops and all(level in drops for level in PARTITIONS):
        worst = max(PARTITIONS, key=lambda level: drops[level])
        total = drops["mbalen_rc"] + drops[worst]
        result("sum", total <= TOTAL,
               f"top {drops['mbalen_rc']:.3f}% + {worst} {drops[worst]:.3f}% = {total:.3f}% (at most {TOTAL}%)")
    else:
        result("sum", False, "not every level has a figure")

    print(f"{passed} passed, {failed} failed")
    print(f"ir_shares: {'PASS' if failed == 0 and passed > 0 else 'FAIL'}")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
