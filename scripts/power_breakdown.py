#!/usr/bin/env python3
"""Power of a level by unit, from the sign-off power check's per-instance table."""

import argparse
import collections
import gzip
import re
import sys

# Units by instance name, first match wins. Registers carry their RTL names;
# logic cells, repair buffers and port buffers go to the units whose
# registers, macros or ports they feed.
UNITS = {
    "tile": [
        ("k1 multiplier", r"^u_k1\.|^u_(re|im)\.k1_q\["),
        ("k3 multiplier", r"^u_re\.(u_mul\.|k_q\[)"),
        ("k2 multiplier", r"^u_im\.(u_mul\.|k_q\[)"),
        ("post-adds", r"^u_(re|im)\.(u_post\.|p_q\[)"),
        ("accumulate adders", r"^u_(re|im)\.u_acc\."),
        ("accumulator banks", r"^u_(re|im)\.u_bank\."),
        ("bank select and control", r"^u_control\.|^rst_n_q"),
        ("broadcast feedthroughs", r"^[xy]_(data|fields|valid)_q"),
        ("passing-bus stage", r"^pb_q\["),
        ("drain chain", r"^dr_(data|valid)_q"),
        ("scan", r"^scan_(lockup|tail)"),
    ],
    "top": [
        ("x feeders and broadcasts", r"^g_xfeed\["),
        ("y feeders and broadcasts", r"^g_yfeed\["),
        ("SRAM macros", r"^u_(xbuf|ybuf|drain)_\d+\.u_macro$"),
        ("SRAM wrappers", r"^u_(xbuf|ybuf|drain)_\d+\."),
        ("load port", r"^u_load\."),
        ("buffer access path", r"^u_access\."),
        ("sequencer", r"^u_seq\."),
        ("registers", r"^u_regs\."),
        ("drain and result path", r"^u_drain\."),
        ("passing-bus entry", r"^pb_q\["),
        ("tiles", r"^u_tile_r\d_c\d$"),
        ("resets", r"^u_a?clk_reset_sync\.|^tile_reset_n_q"),
        ("scan", r"^scan_(lockup|tail)"),
    ],
}

PORT_UNITS = {
    "tile": [
        ("broadcast feedthroughs", r"^[xy]_(in|out)_"),
        ("passing-bus stage", r"^pb_"),
        ("drain chain", r"^dr_"),
        ("bank select and control", r"^rst_n$"),
        ("scan", r"^scan_"),
    ],
    "top": [
        ("load port", r"^ld_"),
        ("drain and result path", r"^res_"),
        ("passing-bus entry", r"^pb_"),
        ("registers", r"^(s_axi_|irq$|aresetn$)"),
        ("resets", r"^(rst_n|test_mode)$"),
        ("scan", r"^scan_"),
    ],
}

# Logic that feeds a macro's pins counts with the macro's inputs.
MACRO_INPUTS = {"SRAM macros": "SRAM wrappers", "tiles": "buffers to the tiles"}

CLOCK_UNIT = "clock tree and gates"
HOLD_UNIT = "hold buffers"
HOLD_NAME = re.compile(r"^hold\d+$")


def read_liberty_directions(paths):
    """Output pins of every cell in the given Liberty files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        raise SystemExit("power_breakdown: no cells in the Liberty files")
    return outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances of the first module: name -> (cell, {pin: [nets]}), and ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    instances = {}
    ports = {}
    assigns = []
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        head = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.*)$", body, re.S)
        if head:
            bounds = head.group(2)
            for name in head.group(3).split(","):
                name = unescape(name)
                if bounds:
                    high, low = [int(x) for x in re.findall(r"\d+", bounds)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    ports[name] = head.group(1)
            continue
        if body.startswith(("module", "endmodule", "wire", "reg", "supply")):
            if body.startswith("endmodule"):
                break
            continue
        if body.startswith("assign"):
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
            if found:
                assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not found:
            continue
        cell, name, connections = found.group(1), unescape(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
            pins[pin] = [net_name(part) for part in split_concat(net)]
        instances[name] = (cell, pins)
    if not instances:
        raise SystemExit(f"power_breakdown: no instances in {path}")
    return instances, ports, assigns


def split_concat(net):
    net = net.strip()
    if net.startswith("{") and net.endswith("}"):
        return [part for part in (p.strip() for p in net[1:-1].split(",")) if part]
    return [net] if net else []


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_table(path):
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header in {path}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise SystemExit(f"power_breakdown: {path}:{number}: unparsed line")
            table[fields[0]] = (fields[1], [float(x) for x in fields[2:6]])
    if not table:
        raise SystemExit(f"power_breakdown: {path} holds no instances")
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise SystemExit(f"power_breakdown: no activity in {path}")
    return activity


def classify(name, rules):
    for unit, pattern in rules:
        if re.search(pattern, name):
            return unit
    return None


def is_register(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell) is not None


def is_standard_cell(cell):
    return "_ASAP7_75t_" in cell


def is_clock_gate(cell):
    return cell.startswith("ICG")


def breakdown(level, instances, ports, assigns, outputs, table, clocks):
    rules = UNITS[level]
    port_rules = PORT_UNITS[level]

    # drivers and loads of each net
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for left, right in assigns:
        loads[right].append(("=" + left, "A"))

    # clock network: buffers, inverters and gates from each clock port
    clock_cells = set()
    gate_of_register = {}
    macro_clock_pins = 0
    frontier = [(clock, None) for clock in clocks]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, ()):
            if name.startswith("="):
                frontier.append((name[1:], gate))
                continue
            cell = instances[name][0]
            if is_register(cell) and pin == "CLK":
                gate_of_register[name] = gate
            elif is_clock_gate(cell) and pin == "CLK":
                clock_cells.add(name)
                for out in instances[name][1].get("GCLK", []):
                    frontier.append((out, name))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A":
                clock_cells.add(name)
                for out_pin in outputs.get(cell, ()):
                    for out in instances[name][1].get(out_pin, []):
                        frontier.append((out, gate))
            else:
                macro_clock_pins += 1

    # units that each net reaches, through logic, up to registers, macros and ports
    unit_of_port = {port: classify(re.sub(r"\[\d+\]$", "", port) + ("[" if "[" in port else ""), port_rules)
                    for port in ports}
    memo = {}

    def reach(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        if ports.get(net) == "output":
            found.add(unit_of_port.get(net) or "other")
        for name, pin in loads.get(net, ()):
            if name.startswith("="):
                found |= reach(name[1:], depth + 1)
                continue
            cell = instances[name][0]
            unit = classify(name, rules)
            if not is_standard_cell(cell):
                found.add(MACRO_INPUTS.get(unit, unit) or "other")
                continue
            if is_register(cell) or not outputs.get(cell):
                found.add(unit or "other")
                continue
            if name in clock_cells:
                found.add(CLOCK_UNIT)
                continue
            for out_pin in outputs[cell]:
                for out in instances[name][1].get(out_pin, []):
                    found |= reach(out, depth + 1)
        memo[net] = frozenset(found)
        return memo[net]

    sys.setrecursionlimit(100000)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    missing = 0
    for name, (cell, values) in table.items():
        if name not in instances:
            if any(values):
                missing += 1
            continue
        if name in clock_cells:
            shares = {CLOCK_UNIT: 1.0}
        elif HOLD_NAME.match(name):
            shares = {HOLD_UNIT: 1.0}
        else:
            unit = classify(name, rules)
            if unit is None and is_register(cell):
                unit = "other"
            if unit is None:
                reached = set()
                for out_pin in outputs.get(cell, ()):
                    for out in instances[name][1].get(out_pin, []):
                        reached |= reach(out)
                reached.discard(None)
                if not reached:
                    reached = {"other"}
                shares = {u: 1.0 / len(reached) for u in reached}
            else:
                shares = {unit: 1.0}
        for unit, share in shares.items():
            row = units[unit]
            row[0] += share
            for index in range(4):
                row[index + 1] += share * values[index]
    if missing:
        raise SystemExit(f"power_breakdown: {missing} powered instances of the table are not in the netlist")
    return units, clock_cells, gate_of_register


def gate_groups(instances, gate_of_register, activity, clocks):
    """Each clock gate's registers and enable duty, and the share of gated registers."""
    period_toggles = None
    for clock in clocks:
        if clock in activity:
            period_toggles = activity[clock][0]
            break
    groups = collections.defaultdict(int)
    for register, gate in gate_of_register.items():
        groups[gate] += 1
    rows = []
    for gate, count in groups.items():
        if gate is None:
            continue
        enable = activity.get(gate + ".ENA") or activity.get(gate + ".u_icg.ENA")
        gated = activity.get(gate + ".GCLK")
        duty = enable[1] if enable else None
        pulses = gated[0] / period_toggles if gated and period_toggles else None
        rows.append((gate, count, duty, pulses))
    rows.sort()
    total = sum(groups.values())
    return rows, groups.get(None, 0), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--gates", action="store_true", help="list every clock gate")
    args = parser.parse_args()

    outputs = read_liberty_directions(args.liberty)
    instances, ports, assigns = read_netlist(args.netlist)
    table = read_table(args.table)
    activity = read_activity(args.activity)
    for clock in args.clock:
        if clock not in ports:
            raise SystemExit(f"power_breakdown: no clock port {clock} in the netlist")

    units, clock_cells, gate_of_register = breakdown(
        args.level, instances, ports, assigns, outputs, table, args.clock)
    total = sum(row[4] for row in units.values())
    print(f"{'unit':28s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for unit, row in sorted(units.items(), key=lambda item: -item[1][4]):
        print(f"{unit:28s} {row[0]:8.0f} {row[1] * 1e3:9.3f} {row[2] * 1e3:9.3f} {row[3] * 1e3:8.4f} "
              f"{row[4] * 1e3:8.3f} {100 * row[4] / total:5.1f}%")
    print(f"{'total':28s} {sum(r[0] for r in units.values()):8.0f} "
          f"{sum(r[1] for r in units.values()) * 1e3:9.3f} {sum(r[2] for r in units.values()) * 1e3:9.3f} "
          f"{sum(r[3] for r in units.values()) * 1e3:8.4f} {total * 1e3:8.3f}")

    rows, ungated, registers = gate_groups(instances, gate_of_register, activity, args.clock)
    if not registers:
        raise SystemExit("power_breakdown: no register clock pin was reached from the clocks")
    print()
    print(f"registers {registers}, behind a clock gate {registers - ungated} "
          f"({100 * (registers - ungated) / registers:.1f}%), clock gates {len(rows)}")
    by_module = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, count, duty, pulses in rows:
        if duty is None:
            raise SystemExit(f"power_breakdown: no enable activity for {gate}")
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_icg$", "", gate))
        entry = by_module[group]
        entry[0] += 1
        entry[1] += count
        entry[2] += duty * count
        entry[3] += (pulses or 0.0) * count
    print(f"{'gate group':44s} {'gates':>5s} {'registers':>9s} {'enable duty':>11s}")
    for group, (gates, count, duty, pulses) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        print(f"{group:44s} {gates:5d} {count:9d} {duty / count:11.3f}")
    if args.gates:
        for gate, count, duty, pulses in rows:
            print(f"gate {gate} registers {count} duty {duty:.3f}")


if __name__ == "__main__":
    main()
