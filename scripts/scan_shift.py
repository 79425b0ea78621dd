#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# clock of each chain, as the specification's section Scan chains gives it
CHAIN_CLOCKS = {
    "mbalen_rc": ["core_clk"] * 6 + ["dec_clk"],
    "rc_lookup": ["core_clk"] * 4,
    "rc_slice": ["core_clk"] * 4,
}
WINDOW = 32
MARKER = 9
BUFFERS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
AND_GATES = re.compile(r"^AND2x")

passed = 0
failed = 0


def result(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}", flush=True)


def finish(name="scan_shift"):
    print(f"{passed} passed, {failed} failed")
    print(f"{name}: {'PASS' if failed == 0 and passed > 0 else 'FAIL'}")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


def sequence(cycle):
    return int(cycle % 4 >= 2) ^ int(cycle == MARKER)


class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, net, output in netlist.pin_bits(instance, modules):
                if output:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target))
            self.drivers[target] = (None, source)
        self.inputs = set(module.port_bits("input"))
        self.outputs = set(module.port_bits("output"))
        self.clocks = {}

    def scan_sinks(self, net, inverted, depth=0):
        found = []
        if net in self.outputs and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        if depth > 64:
            return found
        for instance, pin in self.loads.get(net, []):
            if instance is None:
                found.extend(self.scan_sinks(pin, inverted, depth + 1))
            elif instance.cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inverted))
            elif instance.cell in CHAIN_CLOCKS and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
            elif BUFFERS.match(instance.cell) and pin == "A" and "Y" in instance.pins:
                flip = inverted ^ bool(INVERTERS.match(instance.cell))
                found.extend(self.scan_sinks(instance.pins["Y"][0], flip, depth + 1))
            elif AND_GATES.match(instance.cell) and pin in ("A", "B") and "Y" in instance.pins:
                # the top's chain ends are gated by scan_en, which is high in shift
                other = instance.pins["B" if pin == "A" else "A"][0]
                if self.clock_of(other) == "scan_en":
                    found.extend(self.scan_sinks(instance.pins["Y"][0], inverted, depth + 1))
        return found

    def clock_of(self, net, depth=0):
        if net in self.clocks:
            return self.clocks[net]
        if net in self.inputs:
            source = net
        elif depth > 200 or net not in self.drivers:
            source = f"undriven {net}"
        else:
            instance, pin = self.drivers[net]
            if instance is None:
                source = self.clock_of(pin, depth + 1)
            elif BUFFERS.match(instance.cell) and not INVERTERS.match(instance.cell):
                source = self.clock_of(instance.pins["A"][0], depth + 1)
            elif instance.cell.startswith("ICG"):
                source = self.clock_of(instance.pins["CLK"][0], depth + 1)
            else:
                source = f"{instance.cell} {instance.name}/{pin}"
        self.clocks[net] = source
        return source


def trace(name, modules, traced):
    """Chains of one module, each as a dict, partitions traced first."""
    if name in traced:
        return traced[name]
    module = modules[name]
    graph = Graph(module, modules)
    flops = [instance for instance in module.instances if instance.cell.startswith("SDFH")]
    chains = []
    for port in sorted(module.bits("scan_in"), key=lambda bit: int(bit[len("scan_in["):-1])):
        chain = {"port": port, "length": 0, "own": 0, "inverted": False, "clocks": set(),
                 "end": None, "fault": None, "last": None}
        net = port
        inverted = False
        while chain["fault"] is None and chain["own"] <= len(flops):
            sinks = graph.scan_sinks(net, inverted)
            scan = [sink for sink in sinks if sink[0] != "port"]
            ports = [sink for sink in sinks if sink[0] == "port"]
            if ports and not scan:
                chain["end"] = ports[0][1]
                inverted = ports[0][2]
                break
            if len(sinks) != 1:
                chain["fault"] = f"{len(sinks)} scan inputs after {chain['last'] or port}"
                break
            kind, what, inverted = sinks[0]
            if kind == "flop":
                chain["length"] += 1
                chain["own"] += 1
                chain["last"] = what.name
                chain["clocks"].add(graph.clock_of(what.pins["CLK"][0]))
                inverted = not inverted
                net = what.pins["QN"][0] if "QN" in what.pins else None
            else:
                instance, pin = what
                inner = trace(instance.cell, modules, traced)
                index = int(pin[len("scan_in["):-1])
                part = inner["chains"][index]
                if part["fault"] or part["end"] != f"scan_out[{index}]":
                    chain["fault"] = f"{instance.name} chain {index} is broken"
                    break
                chain["length"] += part["length"]
                chain["last"] = f"{instance.name} chain {index}"
                inverted ^= part["inverted"]
                block_pins = {bit: nets for bit, nets, _ in netlist.pin_bits(instance, modules)}
                for clock in part["clocks"]:
                    if clock in block_pins:
                        chain["clocks"].add(graph.clock_of(block_pins[clock]))
                    else:
                        chain["clocks"].add(f"{instance.name}: {clock}")
                net = block_pins.get(f"scan_out[{index}]")
            if net is None:
                chain["fault"] = f"{chain['last']} drives no net"
        chain["inverted"] = inverted
        if chain["fault"] is None and chain["end"] is None:
            chain["fault"] = "no end found"
        chains.append(chain)
    traced[name] = {"chains": chains, "flops": len(flops)}
    return traced[name]


BLOCK_PINS = re.compile(r"^(scan_in|scan_out|scan_en|core_clk|dec_clk)\b")


def followed(instance):
    """Input pins whose fan-in decides a kept instance during shift."""
    if instance.cell.startswith("SDFH"):
        return {"SI", "SE", "CLK"}
    if instance.cell.startswith("ICG"):
        return {"SE", "CLK"}
    if instance.cell in CHAIN_CLOCKS:
        return {pin for pin in instance.pins if BLOCK_PINS.match(pin)}
    return None


def dropped(instance):
    if instance.cell.startswith("SDFH"):
        return {"D"}
    if instance.cell.startswith("ICG"):
        return {"ENA"}
    if instance.cell in CHAIN_CLOCKS:
        return {pin for pin in instance.pins if not BLOCK_PINS.match(pin)}
    return set()


def reduce(name, modules, path):
    """Writes the fan-in cone of every scan flop's SI, SE and CLK and of the
    scan outputs. D and clock-gate enables are left open, so that a chain
    which depends on them reads X."""
    module = modules[name]
    graph = Graph(module, modules)
    keep = set()
    work = [bit for bit in module.port_bits("output") if bit.startswith("scan_out[")]
    for instance in module.instances:
        if instance.cell.startswith("SDFH") or instance.cell in CHAIN_CLOCKS:
            keep.add(id(instance))
            pins = followed(instance)
            work.extend(net for bit, net, output in netlist.pin_bits(instance, modules)
                        if not output and bit.split("[")[0] in pins)
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net not in graph.drivers:
            continue
        seen.add(net)
        instance, pin = graph.drivers[net]
        if instance is None:
            keep.add(net)
            work.append(pin)
            continue
        if id(instance) in keep and followed(instance) is not None:
            continue
        keep.add(id(instance))
        pins = followed(instance)
        work.extend(net for bit, net, output in netlist.pin_bits(instance, modules)
                    if not output and (pins is None or bit.split("[")[0] in pins))
    netlist.write(path, module, modules, keep, dropped, f"// generated by scripts/scan_shift.py: the scan cone of {name}")
    return sum(1 for instance in module.instances if id(instance) in keep), len(module.instances)


def models(out, kit, macro_models):
    path = os.path.join(out, "cells.v")
    kit_files = sorted(os.path.join(kit, name) for name in os.listdir(kit) if re.match(r"(asap7sc7p5t_.*_RVT_.*|empty)\.v$", name))
    if not kit_files:
        return None, "no asap7sc7p5t_*_RVT_*.v cell models in " + kit
    with open(path, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py from the kit's cell models\n")
        for flavour in ("R", "L", "SL"):
            for name in kit_files:
                text = open(name).read()
                # Registers get a clock-to-output delay. At zero delay a flop's
                # new output races the clock tree of the next one.
                text = re.sub(r"\bbuf \((QN?), int_fwire_IQN?\);", r"buf #(0.01) (\1, int_fwire_I\1);", text)
                # No delays are simulated, so the timing checks go, and with
                # them the delayed copies of the inputs.
                text = re.sub(r"// Timing\b.*?endspecify", "", text, flags=re.DOTALL)
                text = text.replace("delayed_", "")
                if flavour != "R":
                    text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                handle.write(text)
    return [path] + list(macro_models), None


def testbench(out, module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if clock in module.directions})
    width = len(module.bits("scan_in"))
    for port in module.port_order:
        direction = module.directions.get(port)
        bits = len(module.bits(port))
        if port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port == "scan_en":
            lines.append(f"  wire {port} = 1'b1;")
        elif port == "scan_in":
            lines.append(f"  reg [{width - 1}:0] scan_in = {width}'d0;")
        elif direction == "input":
            lines.append(f"  wire [{bits - 1}:0] {port} = {bits}'d0;")
        else:
            lines.append(f"  wire [{bits - 1}:0] {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  function pattern;")
    lines.append("    input integer cycle;")
    lines.append(f"    pattern = (cycle % 4 >= 2) ^ (cycle == {MARKER});")
    lines.append("  endfunction")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      scan_in = {{{width}{{pattern(cycle)}}}};")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append('      $display("OUT %0d %b", cycle + 1, scan_out);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py\n" + "\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # inputs
    missing = [path for path in [args.netlist] + args.block + args.model if not os.path.isfile(path)]
    for path in missing:
        result("inputs", False, f"no file {path}")
    if args.top not in CHAIN_CLOCKS:
        result("inputs", False, f"{args.top} is not one of {', '.join(CHAIN_CLOCKS)}")
    if failed:
        finish()
    os.makedirs(args.out, exist_ok=True)
    try:
        modules = netlist.read([args.netlist] + args.block)
    except (ValueError, OSError) as error:
        result("netlist", False, f"cannot read: {error}")
        finish()
    if args.top not in modules:
        result("netlist", False, f"no module {args.top} in {args.netlist}")
        finish()
    top = modules[args.top]
    for instance in top.instances:
        if instance.cell in CHAIN_CLOCKS and instance.cell not in modules:
            result("netlist", False, f"no netlist of {instance.cell} ({instance.name}) among the blocks")
    if failed:
        finish()

    # chains by tracing
    traced = {}
    for name in modules:
        if name in CHAIN_CLOCKS:
            trace(name, modules, traced)
    for name in sorted(traced, key=lambda key: key != args.top):
        chains = traced[name]["chains"]
        wanted = CHAIN_CLOCKS[name]
        faults = []
        for index, chain in enumerate(chains):
            if chain["fault"]:
                faults.append(f"chain {index}: {chain['fault']}")
            elif chain["end"] != f"scan_out[{index}]":
                faults.append(f"chain {index} ends on {chain['end']}")
            elif chain["length"] == 0:
                faults.append(f"chain {index} holds no flop")
            elif index < len(wanted) and chain["clocks"] != {wanted[index]}:
                faults.append(f"chain {index} is clocked by {sorted(chain['clocks'])}, not {wanted[index]}")
            elif "sync_stage1" in (chain["last"] or ""):
                faults.append(f"chain {index} ends on the synchronizer first stage {chain['last']}")
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        result(f"{name}/trace", len(chains) == len(wanted) and not faults,
               f"{len(chains)} chains (specification {len(wanted)}), lengths {lengths}"
               + (f"; {'; '.join(faults[:3])}" if faults else ""))
        own = sum(chain["own"] for chain in chains)
        result(f"{name}/flops", own == traced[name]["flops"] and own > 0,
               f"{own} of the {traced[name]['flops']} own scan flops on a chain")
    if failed:
        finish()

    # simulation
    chains = traced[args.top]["chains"]
    cycles = max(chain["length"] for chain in chains) + WINDOW
    files, error = models(args.out, args.kit, args.model)
    if error:
        result("models", False, error)
        finish()
    bench = testbench(args.out, top, chains, cycles)
    cone = os.path.join(args.out, "scan_cone.v")
    if os.path.exists(cone):
        os.remove(cone)
    kept = total = 0
    for name in traced:
        counts = reduce(name, modules, cone)
        kept += counts[0]
        total += counts[1]
    binary = os.path.join(args.out, "scan_shift.vvp")
    log = os.path.join(args.out, "iverilog.log")
    start = time.time()
    with open(log, "w") as handle:
        compiled = subprocess.run(["iverilog", "-o", binary, "-s", "scan_shift_tb", bench, cone] + files,
                                  stdout=handle, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        result("simulation", False, f"iverilog failed, see {log}")
        finish()
    output = os.path.join(args.out, "vvp.log")
    with open(output, "w") as handle:
        ran = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    samples = {}
    for line in open(output):
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits[::-1]
    if ran.returncode != 0 or len(samples) != cycles:
        result("simulation", False, f"vvp stopped after {len(samples)} of {cycles} cycles, see {output}")
        finish()
    print(f"note  simulation  {cycles} shift cycles of {args.top} in {seconds:.0f} s (Icarus, zero delay but 10 ps clock to output), "
          f"on the scan cone: {kept} of {total} instances, D pins and clock-gate enables open (X)")

    # the pattern after exactly the traced length, inverted at each flop
    for index, chain in enumerate(chains):
        length = chain["length"]
        flip = int(chain["inverted"])
        stream = [samples[cycle][index] for cycle in range(1, cycles + 1)]
        window = range(length, length + WINDOW)
        unknown = sum(1 for cycle in window if stream[cycle - 1] not in "01")
        wrong = sum(1 for cycle in window if stream[cycle - 1] in "01" and int(stream[cycle - 1]) != sequence(cycle - length) ^ flip)
        seen = None
        for delay in range(1, cycles - WINDOW + 1):
            if all(stream[cycle - 1] == str(sequence(cycle - delay) ^ flip) for cycle in range(delay, delay + WINDOW)):
                seen = delay
                break
        result(f"{args.top}/chain{index}", unknown == 0 and wrong == 0 and seen == length,
               f"traced {length} flops, pattern seen after {seen if seen else 'no'} shifts, "
               f"{'inverted' if flip else 'true'}, {wrong} wrong and {unknown} X or Z bits in {WINDOW}")
    finish()


if __name__ == "__main__":
    main()
