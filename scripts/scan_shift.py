#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's gate netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from flow_check import read_settings, tcl_words  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")
DRIVER = os.path.join(ROOT, "tb", "scan", "scan_shift_driver.sv")
SHIFT_CLOCKS = ("clk", "aclk")
HIGH_INPUTS = ("scan_en", "test_mode", "rst_n", "aresetn")


class ChainError(Exception):
    pass


class Level:
    """Sinks of every net of one module, for walking its chains."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.outputs = {bit for bit, direction in module.port_bits()
                        if direction == "output" and bit.startswith("scan_out")}
        self.sinks = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            for pin, bits in self.pin_bits(cell, pins).items():
                if self.direction(cell, pin) == "input":
                    self.sinks.setdefault(bits, []).append((name, pin))
        for target, source in module.assigns:
            self.sinks.setdefault(source, []).append(("=", target))

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.blocks:
            return self.blocks[cell].module.directions[base]
        pins = dict(self.cells.get(gate_netlist.split_flavour(cell)[0], []))
        return pins.get(base, "input")

    def pin_bits(self, cell, pins):
        """Single-bit pin names of an instance, mapped to their nets."""
        result = {}
        for pin, bits in pins.items():
            if cell in self.blocks and len(bits) > 1:
                for name, net in zip(self.blocks[cell].module.bits(pin), bits):
                    result[name] = net
            elif bits:
                result[pin] = bits[0]
        return result

    def scan_flops(self):
        return [name for cell, name, _ in self.module.instances
                if gate_netlist.split_flavour(cell)[0].startswith("SDFH")]

    def output_net(self, name, pin):
        cell, pins = self.instances[name]
        return self.pin_bits(cell, pins)[pin]

    def terminals(self, net):
        """Chain elements that a net reaches through buffers, inverters and latches."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inverted, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, None, inverted, latches))
            for name, pin in self.sinks.get(net, []):
                if name == "=":
                    pending.append((pin, inverted, latches))
                    continue
                cell = self.instances[name][0]
                base = gate_netlist.split_flavour(cell)[0]
                if cell in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", name, pin, inverted, latches))
                elif base.startswith(("BUF", "HB")):
                    pending.append((self.output_net(name, "Y"), inverted, latches))
                elif base.startswith(("INV", "CKINV")):
                    pending.append((self.output_net(name, "Y"), inverted ^ 1, latches))
                elif base.startswith("DLL") and pin == "D":
                    pending.append((self.output_net(name, "Q"), inverted, latches + 1))
                elif base.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, pin, inverted, latches))
        return found

    def walk(self, port, visited):
        """Length, inversions, latches, exit port and blocks of the chain from a scan input."""
        net = port
        length = inversions = latches = 0
        blocks = []
        while True:
            found = self.terminals(net)
            if len(found) != 1:
                names = ", ".join(f"{kind} {name}" for kind, name, *_ in found) or "nothing"
                raise ChainError(f"chain from {port}: net {net} after {length} flops reaches {names}")
            kind, name, pin, inverted, passed = found[0]
            inversions += inverted
            latches += passed
            if kind == "port":
                return {"length": length, "inversions": inversions, "latches": latches,
                        "exit": name, "blocks": blocks}
            element = name if kind == "flop" else f"{name}/{pin}"
            if element in visited:
                raise ChainError(f"chain from {port} meets {element} a second time")
            visited.add(element)
            if kind == "flop":
                length += 1
                inversions += 1
                net = self.output_net(name, "QN")
                continue
            cell = self.instances[name][0]
            inner = self.blocks[cell].chains[pin]
            length += inner["length"]
            inversions += inner["inversions"]
            latches += inner["latches"]
            blocks.append((name, pin, inner["exit"]))
            net = self.output_net(name, inner["exit"])


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def settings_chains(folder):
    settings = read_settings(folder)
    if "scan_chains" not in settings:
        raise SystemExit(f"scan_shift: no scan_chains in {folder}")
    chains = []
    for chain in tcl_words(settings["scan_chains"]):
        words = tcl_words(chain)
        entry = {"in": words[0], "out": words[1], "kind": words[2], "blocks": [], "pins": []}
        if len(words) > 3:
            entry["blocks"] = tcl_words(words[3])
            entry["pins"] = tcl_words(words[4])
        chains.append(entry)
    exclude = tcl_words(settings.get("scan_exclude", ""))
    return chains, exclude


def report_lengths(path):
    """Flop counts by scan input in the stitcher's chain report."""
    if not os.path.exists(path):
        raise SystemExit(f"scan_shift: no chain report {path}")
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[3].isdigit():
            lengths[words[0]] = int(words[3])
    return lengths


def trace(netlist, top, cells, blocks):
    if not os.path.exists(netlist):
        raise SystemExit(f"scan_shift: no netlist {netlist}")
    modules = gate_netlist.read(netlist)
    if top not in modules:
        raise SystemExit(f"scan_shift: no module {top} in {netlist}")
    return Level(modules[top], cells, blocks)


def chains_of(level, ports):
    results = {}
    visited = set()
    problems = []
    for port in ports:
        try:
            results[port] = level.walk(port, visited)
        except ChainError as error:
            problems.append(str(error))
    unchained = sorted(set(level.scan_flops()) - visited)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    return results, problems


def stimulus(width, lengths, extra, seed):
    """Per cycle scan input words: a walking one, then a random word, per chain."""
    generator = random.Random(seed)
    longest = max(lengths.values())
    pattern = {}
    for index in lengths:
        walking = [0] * 64
        walking[(5 * index) % 64] = 1
        word = [generator.randint(0, 1) for _ in range(extra)]
        pattern[index] = [0] * 8 + walking + [0] * 8 + word + [1] * 8 + [0] * 8
    cycles = longest + len(next(iter(pattern.values()))) + 4
    words = []
    for cycle in range(cycles):
        bits = ["0"] * width
        for index, bitstream in pattern.items():
            if cycle < len(bitstream):
                bits[width - 1 - index] = str(bitstream[cycle])
        words.append("".join(bits))
    return pattern, words


def port_index(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        raise SystemExit(f"scan_shift: cannot read the index of {port}")
    return int(match.group(1))


def write_testbench(folder, module, width, cycles):
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in SHIFT_CLOCKS:
            connections.append(f".{port}(clock)")
        elif port in HIGH_INPUTS:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    joined = ",\n        ".join(connections)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
    logic clock;
    logic [{width - 1}:0] scan_in;
    wire [{width - 1}:0] scan_out;

    scan_shift_driver #(.Width({width}), .Cycles({cycles})) u_driver (
        .clock(clock), .scan_in(scan_in), .scan_out(scan_out));

    {module.name} u_dut (
        {joined});
endmodule
"""
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def check_response(path, width, pattern, chains):
    lines = [line.strip() for line in open(path) if line.strip()]
    misses = []
    results = {}
    for index, chain in chains.items():
        column = width - 1 - index
        seen = [line[column] for line in lines]
        expected_flip = chain["inversions"] % 2
        bitstream = pattern[index]
        length = chain["length"]
        bad = []
        for offset, bit in enumerate(bitstream):
            cycle = offset + length
            if cycle >= len(seen):
                bad.append((cycle, "missing"))
                break
            want = str(bit ^ expected_flip)
            if seen[cycle] != want:
                bad.append((cycle, seen[cycle]))
        found = "nowhere"
        for candidate in range(len(seen) - len(bitstream) + 1):
            window = "".join(seen[candidate:candidate + len(bitstream)])
            if window == "".join(str(bit ^ expected_flip) for bit in bitstream):
                found = f"at delay {candidate}"
                break
            if window == "".join(str(bit ^ expected_flip ^ 1) for bit in bitstream):
                found = f"inverted at delay {candidate}"
                break
        results[index] = len(bad) == 0
        if bad:
            misses.append(f"scan_out[{chain['exit_index']}]: {len(bad)} bits wrong, first at cycle "
                          f"{bad[0][0]} ({bad[0][1]}), pattern found {found}")
    return results, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow folder")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="MODULE=NETLIST=FLOW_FOLDER of a hardened block")
    parser.add_argument("--report", help="the stitcher's chain report of the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list as its last word")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-bits", type=int, default=96)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    cells = gate_netlist.kit_cells()
    problems = []

    # hardened blocks first, their chains by scan input pin
    blocks = {}
    sources = []
    for entry in arguments.block_netlist:
        name, netlist, folder = entry.split("=")
        block_level = trace(netlist, name, cells, {})
        block_settings, _ = settings_chains(folder)
        ports = [chain["in"] for chain in block_settings]
        found, block_problems = chains_of(block_level, ports)
        problems += [f"{name}: {problem}" for problem in block_problems]
        blocks[name] = Block(block_level.module, found)
        sources.append(netlist)
        for port, chain in found.items():
            print(f"{name} {port} -> {chain['exit']}: {chain['length']} flops, "
                  f"{chain['inversions']} inversions, {chain['latches']} latches")

    level = trace(arguments.netlist, arguments.top, cells, blocks)
    settings, exclude = settings_chains(arguments.settings)
    found, level_problems = chains_of(level, [chain["in"] for chain in settings])
    problems += level_problems
    reported = report_lengths(arguments.report) if arguments.report else {}

    # the settings' order of blocks, and the stitcher's counts
    for chain in settings:
        result = found.get(chain["in"])
        if result is None:
            continue
        line = (f"{arguments.top} {chain['in']} -> {result['exit']}: {result['length']} flops, "
                f"{result['inversions']} inversions, {result['latches']} latches")
        if result["blocks"]:
            line += f", through {' '.join(name for name, _, _ in result['blocks'])}"
        print(line)
        if result["exit"] != chain["out"]:
            problems.append(f"{chain['in']} leaves at {result['exit']}, not {chain['out']}")
        wanted = [(name, chain["pins"][0], chain["pins"][1]) for name in chain["blocks"]]
        if chain["kind"] in ("wired", "through") and result["blocks"] != wanted:
            problems.append(f"{chain['in']} passes {result['blocks']}, not {wanted}")
        own = result["length"] - sum(blocks[level.instances[name][0]].chains[pin]["length"]
                                     for name, pin, _ in result["blocks"])
        if chain["in"] in reported and reported[chain["in"]] != own:
            problems.append(f"{chain['in']}: {own} own flops, the stitch report has "
                            f"{reported[chain['in']]}")
    for cell, name, _ in level.module.instances:
        base = gate_netlist.split_flavour(cell)[0]
        if base.startswith("DFF") and not any(re.fullmatch(pattern.replace("*", ".*"), name)
                                              for pattern in exclude):
            problems.append(f"{name} is a flop without scan")

    # simulation of every traced chain at once
    width = len(level.module.bits("scan_in"))
    chains = {}
    for port, result in found.items():
        chains[port_index(port)] = dict(result, exit_index=port_index(result["exit"]))
    if not chains:
        problems.append("no chain to simulate")
        print("\n".join(f"FAIL {problem}" for problem in problems))
        return 1
    pattern, words = stimulus(width, {index: chain["length"] for index, chain in chains.items()},
                              arguments.random_bits, arguments.seed)
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as stream:
        stream.write("\n".join(words) + "\n")

    used = {cell for cell, _, _ in level.module.instances}
    for block in blocks.values():
        used |= {cell for cell, _, _ in block.module.instances}
    used -= set(blocks)
    used.discard("fakeram_256x64")
    wrappers = os.path.join(arguments.out, "cell_flavours.v")
    gate_netlist.write_flavour_wrappers(wrappers, used, 0.05)
    bench = write_testbench(arguments.out, level.module, width, len(words))
    files = gate_netlist.write_kit_models(arguments.out) + [wrappers, SRAM_MODEL] + sources + \
        [arguments.netlist, DRIVER, bench]
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    response = os.path.join(arguments.out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    command = shlex.split(arguments.simulator) + [os.path.abspath(file_list)]
    simulated = time.time()
    with open(os.path.join(arguments.out, "sim.log"), "w") as log:
        status = subprocess.run(command, cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT).returncode
    simulated = time.time() - simulated
    if status != 0 or not os.path.exists(response):
        problems.append(f"simulator ended with {status}, see {os.path.join(arguments.out, 'sim.log')}")
    else:
        results, misses = check_response(response, width, pattern, chains)
        problems += misses
        for index in sorted(results):
            chain = chains[index]
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            print(f"scan_in[{index}] -> scan_out[{chain['exit_index']}]: {chain['length']} cycles, "
                  f"{polarity}, {'delivered' if results[index] else 'MISSED'}")

    print(f"{len(words)} shift cycles, simulation {simulated:.1f} s, total {time.time() - started:.1f} s")
    for problem in problems:
        print(f"FAIL {problem}")
    print("scan shift " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
