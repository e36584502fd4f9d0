#!/usr/bin/env python3
"""Scan chain tracing and judging for the scan shift simulation (tests/scan/run.sh)."""

import argparse
import json
import os
import re
import sys

CHAIN_COUNT = 8
SCAN_ENABLE_PORT = "scan_en"

BUFFER_PATTERN = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER_PATTERN = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE_PATTERN = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP_PATTERN = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(R|L|SL)$")
FLOP_PATTERN = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def plain_name(name):
    # Escaped Verilog identifiers and OpenROAD names both lose their backslashes
    return name.strip().replace("\\", "")


# Cell models

def read_cell_outputs(path):
    """Output pins of each cell model that Yosys wrote from the kit's Liberty functions."""
    with open(path) as handle:
        text = handle.read()
    outputs = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        pins = []
        for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            pins.extend(pin.strip() for pin in declaration.split(","))
        outputs[name] = pins
    if not any(SCAN_FLOP_PATTERN.match(name) for name in outputs):
        fail(f"{path} has no scan flop model")
    return outputs


# Liberty describes the clock gate by a state table, which Yosys leaves out, so its model is written here.
# The latch is open while the clock is low, so the enable is settled before the rising edge.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;
    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
"""


# Netlist

CONSTANT_PATTERN = re.compile(r"\d*'[bB][01]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
        if modules != ["vle"]:
            fail(f"{path}: expected the flat module vle alone, found {modules[:5]}")

        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.instances = {}
        self.statements = {}
        offset = 0
        for statement in text.split(";"):
            start = offset
            offset += len(statement) + 1
            body = statement.strip()
            if not body or body.startswith("module") or body == "endmodule":
                continue
            words = body.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
                continue
            if words[0] in ("wire", "supply0", "supply1", "endmodule"):
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
                if not match:
                    fail(f"unparsed assign: {body[:80]}")
                self.union(plain_name(match.group(1)), plain_name(match.group(2)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body, re.S)
            if not match:
                fail(f"unparsed statement: {body[:80]}")
            master, name, pin_text = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pin_text):
                net = net.strip()
                if net:
                    pins[pin] = plain_name(net)
            name = plain_name(name)
            self.instances[name] = (master, pins)
            self.statements[name] = (start, offset - 1)
        self.text = text

    def declare(self, direction, rest):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(.+)$", rest.strip(), re.S)
        high, low, names = match.groups()
        for name in names.split(","):
            name = plain_name(name)
            bits = [name]
            if high is not None:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            target = self.inputs if direction == "input" else self.outputs
            target.update(bits)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if CONSTANT_PATTERN.fullmatch(first):
            first, second = second, first
        if first != second:
            self.alias[first] = second

    def connect_drivers(self, cell_outputs, macro_outputs):
        self.drivers = {}
        self.conflicts = []
        for port in self.inputs:
            self.drivers[self.find(port)] = ("port", port, None)
        for name, (master, pins) in self.instances.items():
            outputs = cell_outputs.get(master, macro_outputs.get(master, []))
            for pin, net in pins.items():
                if pin not in outputs:
                    continue
                key = self.find(net)
                if key in self.drivers:
                    self.conflicts.append(f"net {net} has two drivers")
                self.drivers[key] = ("cell", name, pin)

    def trace_back(self, net):
        """Walks back through buffers and inverters: (kind, name, pin, inversions, cells passed)."""
        inversions = 0
        passed = 0
        seen = set()
        while True:
            key = self.find(net)
            if CONSTANT_PATTERN.fullmatch(key):
                return ("constant", key, None, inversions, passed)
            if key in seen:
                return ("loop", key, None, inversions, passed)
            seen.add(key)
            driver = self.drivers.get(key)
            if driver is None:
                return ("undriven", key, None, inversions, passed)
            kind, name, pin = driver
            if kind == "port":
                return ("port", name, None, inversions, passed)
            master, pins = self.instances[name]
            if BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master):
                if INVERTER_PATTERN.match(master):
                    inversions += 1
                passed += 1
                if "A" not in pins:
                    return ("undriven", f"{name}/A", None, inversions, passed)
                net = pins["A"]
                continue
            return ("cell", name, pin, inversions, passed)


def describe(end):
    kind, name, pin, inversions, passed = end
    if kind == "cell":
        return f"{name}/{pin}"
    if kind == "port":
        return f"port {name}"
    return f"{kind} {name}"


# Chains file

def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("  "):
                if not chains:
                    fail(f"{path}:{number}: flop before any chain line")
                chains[-1]["flops"].append(plain_name(line))
                continue
            match = re.fullmatch(
                r"chain (\d+) clock (\S+) length (\d+) scan_in (\S+) scan_out (\S+)", line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            index, clock, length, scan_in, scan_out = match.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "scan_in": plain_name(scan_in), "scan_out": plain_name(scan_out), "flops": []})
    if len(chains) != CHAIN_COUNT:
        fail(f"{path}: {len(chains)} chains, expected {CHAIN_COUNT}")
    if sorted(chain["index"] for chain in chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chain numbers are not 0 to {CHAIN_COUNT - 1}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, length says {chain['length']}")
    return sorted(chains, key=lambda chain: chain["index"])


# Tracing

def trace_clock(netlist, net, cache):
    """Clock root of a clock pin through buffers, inverters and clock gates, and what stands in the way."""
    if net in cache:
        return cache[net]
    problems = []
    gates = 0
    inversions = 0
    current = net
    while True:
        end = netlist.trace_back(current)
        kind, name, pin, inverted, passed = end
        inversions += inverted
        if kind == "port":
            root = name
            break
        if kind == "cell" and CLOCK_GATE_PATTERN.match(netlist.instances[name][0]) and pin == "GCLK":
            gates += 1
            pins = netlist.instances[name][1]
            test = netlist.trace_back(pins.get("SE", "unconnected"))
            if test[0] != "port" or test[1] != SCAN_ENABLE_PORT or test[3] % 2:
                problems.append(f"clock gate {name} has its test enable from {describe(test)}, not {SCAN_ENABLE_PORT}")
            current = pins.get("CLK", "unconnected")
            if gates > 20:
                root = "none"
                problems.append("clock path through more than 20 clock gates")
                break
            continue
        root = "none"
        if kind == "cell":
            problems.append(f"clock comes through {netlist.instances[name][0]} {name}, not a clock gate")
        else:
            problems.append(f"clock comes from {describe(end)}")
        break
    result = (root, gates, inversions % 2, problems)
    cache[net] = result
    return result


def trace_chain(netlist, chain, clock_cache, enable_cache):
    index = chain["index"]
    flops = chain["flops"]
    problems = []
    inversions = 0
    gated = 0

    # Flop pins: scan flop, shift enable, clock
    for flop in flops:
        if flop not in netlist.instances:
            problems.append(f"flop {flop} is not in the netlist")
            continue
        master, pins = netlist.instances[flop]
        if not SCAN_FLOP_PATTERN.match(master):
            problems.append(f"flop {flop} is a {master}, not a scan flop")
            continue
        if master.startswith("SDFL"):
            problems.append(f"flop {flop} is a falling-edge {master}")
        enable = pins.get("SE", "unconnected")
        if enable not in enable_cache:
            enable_cache[enable] = netlist.trace_back(enable)
        end = enable_cache[enable]
        if end[0] != "port" or end[1] != SCAN_ENABLE_PORT or end[3] % 2:
            problems.append(f"flop {flop} has SE from {describe(end)}, not {SCAN_ENABLE_PORT}")
        root, gates, inverted, clock_problems = trace_clock(netlist, pins.get("CLK", "unconnected"), clock_cache)
        if gates:
            gated += 1
        for problem in clock_problems:
            problems.append(f"flop {flop}: {problem}")
        if root != "none" and root != chain["clock"]:
            problems.append(f"flop {flop} is clocked by {root}, the chain by {chain['clock']}")
        if inverted:
            problems.append(f"flop {flop} takes an inverted {root}")

    # Hops in shift order: each SI must come from the previous stage's QN or from scan_in
    for position, flop in enumerate(flops):
        if flop not in netlist.instances:
            continue
        end = netlist.trace_back(netlist.instances[flop][1].get("SI", "unconnected"))
        if position == 0:
            expected = ("port", chain["scan_in"], None)
        else:
            expected = ("cell", flops[position - 1], "QN")
        if end[:3] != expected:
            problems.append(f"stage {position} ({flop}) SI comes from {describe(end)}, "
                            f"not {describe(expected + (0, 0))}")
        inversions += end[3]
    end = netlist.trace_back(chain["scan_out"])
    expected = ("cell", flops[-1], "QN") if flops else ("port", chain["scan_in"], None)
    if end[:3] != expected:
        problems.append(f"{chain['scan_out']} comes from {describe(end)}, not {describe(expected + (0, 0))}")
    inversions += end[3]

    # Each SDFH stage inverts, from SI to QN
    invert = (len(flops) + inversions) % 2
    return {"index": index, "length": len(flops), "clock": chain["clock"], "invert": invert,
            "inverters": inversions, "gated": gated, "problems": problems}


def walk_from_output(netlist, chain):
    """The chain as the netlist has it, walked from scan_out back to scan_in."""
    stages = 0
    end = netlist.trace_back(chain["scan_out"])
    seen = set()
    while end[0] == "cell" and end[2] == "QN" and end[1] not in seen:
        seen.add(end[1])
        stages += 1
        end = netlist.trace_back(netlist.instances[end[1]][1].get("SI", "unconnected"))
    return stages, describe(end)


def macro_outputs(model_paths):
    outputs = {}
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.M | re.S):
            outputs[name] = re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body)
    return outputs


def command_prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cell_outputs = read_cell_outputs(arguments.cells)
    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist)
    macros = macro_outputs(arguments.macro_model)

    # Clock gates and physical cells (taps, fillers, decaps) get their models here; any other unknown cell stops
    extra = {}
    for name, (master, pins) in netlist.instances.items():
        if master in cell_outputs or master in macros or master in extra:
            continue
        if CLOCK_GATE_PATTERN.match(master):
            extra[master] = CLOCK_GATE_MODEL.format(name=master)
            cell_outputs[master] = ["GCLK"]
        elif not pins:
            extra[master] = f"module {master};\nendmodule\n"
        else:
            fail(f"no model for {master} ({name})")
    with open(os.path.join(arguments.out, "extra_cells.v"), "w") as handle:
        handle.write("// Generated by tests/scan/chains.py: clock gates and physical cells\n")
        for master in sorted(extra):
            handle.write(extra[master])
    netlist.connect_drivers(cell_outputs, macros)

    for port in ["core_clk", "hclk", "core_rst_n", "hresetn", SCAN_ENABLE_PORT] + \
            [f"scan_in[{bit}]" for bit in range(CHAIN_COUNT)]:
        if port not in netlist.inputs:
            fail(f"the netlist has no input port {port}")

    clock_cache = {}
    enable_cache = {}
    results = []
    for chain in chains:
        result = trace_chain(netlist, chain, clock_cache, enable_cache)
        result["walked_stages"], result["walked_start"] = walk_from_output(netlist, chain)
        results.append(result)

    # Notes on flops the chains leave out
    chained = {flop for chain in chains for flop in chain["flops"]}
    scan_off = sorted(name for name, (master, _) in netlist.instances.items()
                      if SCAN_FLOP_PATTERN.match(master) and name not in chained)
    plain = sorted(name for name, (master, _) in netlist.instances.items()
                   if FLOP_PATTERN.match(master) and not SCAN_FLOP_PATTERN.match(master))
    repeated = len(chained) != sum(len(chain["flops"]) for chain in chains)
    summary = {"chains": results, "scan_flops_off_chains": scan_off, "plain_flops": len(plain),
               "repeated_flops": repeated, "conflicts": netlist.conflicts[:20],
               "cells": len(netlist.instances)}
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(arguments.out, "plusargs"), "w") as handle:
        cycles = max(result["length"] for result in results) + arguments.window
        handle.write(f"+cycles={cycles}\n")
        for result in results:
            handle.write(f"+length{result['index']}={result['length']}\n")
            handle.write(f"+invert{result['index']}={result['invert']}\n")
    print(f"netlist {len(netlist.instances)} cells, chains {sum(r['length'] for r in results)} flops")


def command_break(arguments):
    """A copy of the netlist with one SI pin moved to the previous-but-one stage's QN."""
    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    flops = chain["flops"]
    if len(flops) < 4:
        fail(f"chain {arguments.chain} is too short to break")
    position = len(flops) // 2
    victim = flops[position]
    source = flops[position - 2]
    netlist = Netlist(arguments.netlist)
    if victim not in netlist.instances or source not in netlist.instances:
        fail("the flops to reconnect are not in the netlist")
    source_net = netlist.instances[source][1].get("QN")
    if source_net is None:
        fail(f"{source} has no QN net")
    start, end = netlist.statements[victim]
    statement = netlist.text[start:end]
    edited, count = re.subn(r"\.SI\s*\([^()]*\)", lambda match: f".SI({verilog_name(source_net)})", statement)
    if count != 1:
        fail(f"could not find the SI pin of {victim}")
    with open(arguments.out, "w") as handle:
        handle.write(netlist.text[:start] + edited + netlist.text[end:])
    print(f"broken chain {arguments.chain}: stage {position} ({victim}) SI now from stage {position - 2} QN")


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def command_judge(arguments):
    with open(arguments.trace) as handle:
        summary = json.load(handle)
    shift = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"shift chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+)", line)
            if match:
                index, length, compared, wrong, unknown = map(int, match.groups())
                shift[index] = (length, compared, wrong, unknown)
            if line.startswith("shift done"):
                finished = True
    if not finished:
        print("the simulation did not finish")

    passed = 0
    failed_chains = []
    for result in summary["chains"]:
        index = result["index"]
        problems = list(result["problems"])
        if result["walked_stages"] != result["length"] or result["walked_start"] != f"port scan_in[{index}]":
            problems.append(f"walked from scan_out: {result['walked_stages']} stages back to {result['walked_start']}")
        shift_ok = False
        if index not in shift:
            problems.append("no shift result")
        else:
            length, compared, wrong, unknown = shift[index]
            if length != result["length"]:
                problems.append(f"the simulation used length {length}")
            elif compared == 0:
                problems.append("no cycle compared")
            elif wrong or unknown:
                problems.append(f"shift: {wrong} of {compared} cycles wrong, {unknown} unknown")
            else:
                shift_ok = True
        parity = "inverted" if result["invert"] else "true"
        print(f"  chain {index}: {result['clock']}, {parity} at scan_out, {result['inverters']} inverting cells "
              f"between stages, {result['gated']} flops behind clock gates")
        for problem in problems[:arguments.max_problems]:
            print(f"    {problem}")
        if len(problems) > arguments.max_problems:
            print(f"    and {len(problems) - arguments.max_problems} more")
        verdict = "PASS" if shift_ok and not problems else "FAIL"
        print(f"chain {index} length {result['length']} {verdict}")
        if verdict == "PASS":
            passed += 1
        else:
            failed_chains.append((index, shift_ok))

    notes = []
    if summary["scan_flops_off_chains"]:
        names = ", ".join(summary["scan_flops_off_chains"][:5])
        notes.append(f"{len(summary['scan_flops_off_chains'])} scan flops on no chain ({names})")
    if summary["repeated_flops"]:
        notes.append("a flop is listed on more than one chain")
    notes.extend(summary["conflicts"])
    notes.append(f"{summary['plain_flops']} flops without scan (synchronizers and reset synchronizers)")
    for note in notes:
        print(f"note: {note}")

    clean = finished and passed == CHAIN_COUNT and not summary["repeated_flops"] and not summary["conflicts"]
    if arguments.expect_fail is None:
        if clean:
            print("SCAN SHIFT PASS")
            return 0
        print("SCAN SHIFT FAIL")
        return 1

    # Bad input: exactly the broken chain fails, and its shift fails too, not only the trace
    expected = [(arguments.expect_fail, False)]
    if finished and failed_chains == expected:
        print(f"BAD INPUT DETECTED: chain {arguments.expect_fail} fails in the shift, the other chains pass")
        return 0
    print(f"BAD INPUT NOT DETECTED: failing chains {failed_chains}, expected {expected}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--chains", required=True)
    prepare.add_argument("--cells", required=True)
    prepare.add_argument("--macro-model", action="append", default=[])
    prepare.add_argument("--window", type=int, default=256)
    prepare.add_argument("--out", required=True)

    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)

    judge = commands.add_parser("judge")
    judge.add_argument("--trace", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--expect-fail", type=int)
    judge.add_argument("--max-problems", type=int, default=5)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        command_prepare(arguments)
    elif arguments.command == "break":
        command_break(arguments)
    else:
        sys.exit(command_judge(arguments))


if __name__ == "__main__":
    main()
