#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="simulate this netlist in place of the design's RTL")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.v"))
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    result = scan_shift.result

    # inputs
    if not os.path.isfile(args.design):
        result("inputs", False, f"no file {args.design}")
        scan_shift.finish("four_state")
    design = json.load(open(args.design))
    if args.netlist:
        sources = [args.netlist] + args.block + args.model
        what = "netlist " + " ".join([args.netlist] + args.block)
    else:
        sources = design["files"]
        what = f"RTL of {design['top']}"
    for path in sources + [args.bench]:
        if not os.path.isfile(path):
            result("inputs", False, f"no file {path}")
    if scan_shift.failed:
        scan_shift.finish("four_state")
    os.makedirs(args.out, exist_ok=True)
    cells, error = scan_shift.models(args.out, args.kit, [])
    if error:
        result("models", False, error)
        scan_shift.finish("four_state")

    # build and run
    start = time.time()
    binary = os.path.join(args.out, "four_state.vvp")
    includes = [] if args.netlist else [f"-I{folder}" for folder in design.get("inc", [])]
    log = os.path.join(args.out, "iverilog.log")
    with open(log, "w") as handle:
        built = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "four_state_tb"] + includes + [args.bench] + sources + cells,
                               stdout=handle, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        result("build", False, f"iverilog failed on the {what}, see {log}")
        scan_shift.finish("four_state")
    output = os.path.join(args.out, "vvp.log")
    with open(output, "w") as handle:
        ran = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT)
    print(f"note  simulation  {what} from an all-X start, Icarus, {time.time() - start:.0f} s")

    # the bench's own lines
    verdict = None
    for line in open(output):
        line = line.rstrip("\n")
        if line.startswith(("PASS  ", "FAIL  ")):
            state, name, detail = line.split("  ", 2)
            result(name, state == "PASS", detail)
        elif line.startswith("four_state: "):
            verdict = line.split()[1]
    if ran.returncode != 0 or verdict is None:
        result("simulation", False, f"vvp ended without a verdict, see {output}")
    scan_shift.finish("four_state")


if __name__ == "__main__":
    main()
