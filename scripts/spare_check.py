#!/usr/bin/env python3
"""Count a level's spare cells, measure their reach and hold every spare pin to its rule."""

import argparse
import math
import re
import sys

import flow_check
import report_lines

SPARE = re.compile(r"^(spare_c\d+)_(\w+?)(?:_(\d+))?$")
SEQUENTIAL = re.compile(r"^(DFF|SDFH)")
# cells that pass a scan enable or a scan bit on, inverters in pairs, and
# those that pass a clock
PASSING = re.compile(r"^(BUF|HB|INV)")
CLOCK_PASSING = re.compile(r"^(BUF|ICG)")


def read_pins(paths):
    """Direction of every signal pin of every macro in the LEFs."""
    pins = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1].rstrip(";")
            elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
            elif master and words[:2] == ["END", pin]:
                pin = None
            elif master and words[:2] == ["END", master]:
                master = None
    return pins


class Layout:
    def __init__(self, design, masters, pins):
        self.units = design["units"]
        self.components = {flow_check.unescape(name): value for name, value in design["components"].items()}
        self.masters = masters
        self.pins = pins
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            net = flow_check.unescape(net)
            self.drivers[net] = []
            self.loads[net] = []
            for inst, pin in connections:
                inst = flow_check.unescape(inst)
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    # a design input drives its net, an output is its load
                    role = "driver" if design["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT" else "load"
                else:
                    role = "driver" if self.direction(inst, pin) == "OUTPUT" else "load"
                (self.drivers if role == "driver" else self.loads)[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        return self.pins.get(self.master(inst), {}).get(pin)

    def centre(self, inst):
        component = self.components[inst]
        width, height = self.masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return (x / self.units + width / 2, y / self.units + height / 2)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def upstream(self, inst, pin, passing):
        """Follow a pin's net back through passing cells to the first other
        driver: the last net, that driver, and the inverters passed."""
        inverters = 0
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None, None, inverters
            driver = self.driver(net)
            if driver is None:
                return net, None, inverters
            inst, pin = driver
            if inst == "PIN" or not passing.match(self.master(inst)):
                return net, driver, inverters
            inverters += self.master(inst).startswith("INV")
            pin = "CLK" if self.master(inst).startswith("ICG") else "A"
        return None, None, inverters

    def downstream(self, inst, pin):
        """Loads of a pin's net, through buffers, delay cells and
        inverters, each with the inverters passed."""
        found = []
        net = self.net_of.get((inst, pin))
        nets = [(net, 0)] if net else []
        while nets:
            net, inverters = nets.pop()
            for load in self.loads.get(net, []):
                if load[0] != "PIN" and PASSING.match(self.master(load[0])):
                    output = self.net_of.get((load[0], "Y"))
                    if output:
                        nets.append((output, inverters + self.master(load[0]).startswith("INV")))
                    continue
                found.append((load, inverters))
        return found


def cluster_kinds(text):
    words = flow_check.tcl_words(text)
    return {kind: (master, int(count)) for kind, master, count in zip(words[0::3], words[1::3], words[2::3])}


def parse_tcl_dict(text):
    words = flow_check.tcl_words(text)
    return dict(zip(words[0::2], words[1::2]))


def check(args, say):
    settings = flow_check.read_settings(args.settings)
    for key in ("spare_cluster", "spare_tie_high", "spare_flop", "spare_control", "spare_reach",
                "spare_margin", "spare_min_clusters", "spare_min_flops"):
        if key not in settings:
            say(False, "settings", f"{key} is not set in {args.settings}")
            return
    kinds = cluster_kinds(settings["spare_cluster"])
    dense = cluster_kinds(settings.get("spare_dense", ""))
    masters_of = {kind: master for kind, (master, _) in {**dense, **kinds}.items()}
    capacity = flow_check.tcl_words(settings.get("spare_capacity", ""))
    tie_high = set(flow_check.tcl_words(settings["spare_tie_high"]))
    control = flow_check.tcl_words(settings["spare_control"])
    reach = {key: float(value) for key, value in parse_tcl_dict(settings["spare_reach"]).items()}
    margin = float(settings["spare_margin"])
    minimum_clusters = int(settings["spare_min_clusters"])
    minimum_flops = {key: int(value) for key, value in parse_tcl_dict(settings["spare_min_flops"]).items()}

    design = flow_check.read_def(args.def_file)
    masters, _, _ = flow_check.read_lefs(args.lef)
    pins = read_pins(args.lef)
    design_pins = read_port_directions(args.def_file)
    for name, direction in design_pins.items():
        design["pins"].setdefault(name, {})["direction"] = direction
    layout = Layout(design, masters, pins)
    missing_masters = sorted({c["master"] for c in layout.components.values() if c["master"] not in pins})
    if missing_masters:
        say(False, "masters", f"no LEF for {', '.join(missing_masters[:5])}")
        return

    # the stage's own list of clusters
    planned = {}
    for line in open(args.stage_report):
        words = line.split()
        if len(words) < 5 or words[3] not in ("normal", "dense") or not words[4].isdigit():
            say(False, "stage report", f"unparsed line: {line.strip()}")
            return
        planned[words[0]] = {"variant": words[3], "cells": int(words[4]),
                             "domains": words[5].split(",") if len(words) > 5 else []}
    if not planned:
        say(False, "stage report", f"{args.stage_report} lists no cluster")
        return

    # spares by cluster and kind
    spares = {}
    for inst in layout.components:
        match = SPARE.match(inst)
        if match:
            spares.setdefault(match.group(1), []).append((inst, match.group(2)))
    unplanned = sorted(set(spares) - set(planned))
    lost = sorted(name for name in planned if len(spares.get(name, [])) != planned[name]["cells"])
    say(not unplanned and not lost, "clusters",
        f"{len(spares)} clusters, {sum(len(cells) for cells in spares.values())} cells, "
        f"at least {minimum_clusters} wanted"
        + (f"; not in the stage's list: {', '.join(unplanned)}" if unplanned else "")
        + (f"; cells missing or extra in {', '.join(lost[:5])}" if lost else ""))

    # spares taken by a fix
    used = {}
    if args.used:
        listed = read_used(args.used, say)
        if listed is None:
            return
        used = check_used(layout, listed, say)

    # unused spares by kind
    by_kind = {}
    flops = {}
    ties = {}
    for cluster, cells in sorted(spares.items()):
        for inst, kind in cells:
            master = layout.master(inst)
            if kind.startswith("flop_"):
                domain = kind[len("flop_"):]
                if not master.startswith(settings["spare_flop"].rstrip("x0123456789")):
                    say(False, f"{inst}", f"is {master}, not a scan flop")
                free = flops.setdefault(domain, [])
            elif kind in ("tielo", "tiehi"):
                ties[inst] = kind
                continue
            elif kind in masters_of:
                wanted = masters_of[kind]
                if not master.startswith(wanted + "_"):
                    say(False, f"{inst}", f"is {master}, not {wanted}")
                free = by_kind.setdefault(kind, [])
            else:
                say(False, f"{inst}", f"kind {kind} is not in spare_cluster")
                continue
            if inst not in used:
                free.append(inst)

    for kind, (master, count) in kinds.items():
        have = len(by_kind.get(kind, []))
        want = minimum_clusters * count
        say(have >= want, f"count {kind}", f"{have} {master}, at least {want}")
    for domain, want in minimum_flops.items():
        have = len(flops.get(domain, []))
        say(have >= want, f"count flop {domain}", f"{have} scan flops of {domain}, at least {want}")
    say(len(ties) == 2 * len(spares), "count ties", f"{len(ties)} tie cells for {len(spares)} clusters")

    unused = {cluster: [(inst, kind) for inst, kind in cells if inst not in used] for cluster, cells in spares.items()}
    check_pins(layout, unused, kinds, tie_high, ties, say)
    registers = read_registers(layout, control)
    if registers is None:
        say(False, "domains", "a register's clock reaches no port")
        return
    macros = macro_boxes(layout)
    channel_max = float(settings.get("channel_max", 0))
    registers = [(inst, place, domain, "unfed" if in_channel(place, macros, channel_max) else group)
                 for inst, place, domain, group in registers]
    check_reach(layout, registers, by_kind, flops, reach, margin, say)
    check_capacity(layout, registers, by_kind, capacity, say)
    if args.base_settings:
        base = flow_check.read_settings(args.base_settings)
        if not base:
            say(False, "base settings", f"nothing read from {args.base_settings}")
        elif "spare_capacity" not in base:
            say(True, "base capacity", f"{args.base_settings} names no spare_capacity group")
        else:
            check_capacity(layout, registers, by_kind, flow_check.tcl_words(base["spare_capacity"]), say, base=True)
    inside = [inst for cells in spares.values() for inst, _ in cells
              if channel_max and in_channel(layout.centre(inst), macros, channel_max)]
    say(not inside, "channels", f"no spare between {len(macros)} macros in a channel" if not inside else
        f"{len(inside)} spares in a channel, such as {inside[0]}")


def read_port_directions(path):
    directions = {}
    inside = False
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            name = words[1]
        if inside and name and "DIRECTION" in words:
            directions[name] = words[words.index("DIRECTION") + 1]
    return directions


def read_used(path, say):
    """The fix's list of used spares: each cell's pins with their nets."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            say(False, "used list", f"unparsed line {number}: {line.strip()}")
            return None
        cell, pin, net = words
        listed.setdefault(cell, {}).setdefault(pin, []).append(net)
    if not listed:
        say(False, "used list", f"{path} lists no spare")
        return None
    return listed


def check_used(layout, listed, say):
    """Hold every listed spare to its listed nets, and give the kind of each."""
    used = {}
    for cell, connections in sorted(listed.items()):
        match = SPARE.match(cell)
        if cell not in layout.components:
            say(False, f"used {cell}", "is not in the layout")
            continue
        if not match or match.group(2) in ("tielo", "tiehi"):
            say(False, f"used {cell}", "is no spare gate or flop")
            continue
        used[cell] = match.group(2).replace("_", " ")
        signal_pins = layout.pins[layout.master(cell)]
        faults = []
        for pin, nets in sorted(connections.items()):
            actual = layout.net_of.get((cell, pin)) or "no net"
            if pin not in signal_pins:
                faults.append(f"{pin} is no signal pin of {layout.master(cell)}")
            elif len(nets) > 1:
                faults.append(f"{pin} is listed {len(nets)} times")
            elif nets[0] != actual:
                faults.append(f"{pin} is listed on {nets[0]} but is on {actual}")
        faults += [f"{pin} is not listed (on {layout.net_of.get((cell, pin)) or 'no net'})"
                   for pin in sorted(set(signal_pins) - set(connections))]
        if faults:
            say(False, f"used {cell}", "; ".join(faults))

    kinds = {}
    for cell, kind in sorted(used.items()):
        kinds.setdefault(kind, []).append(cell)
    taken = ", ".join(f"{len(cells)} {kind}" for kind, cells in kinds.items()) or "no spare"
    say(True, "used", f"{taken}, left out of the pin rules, counts, reach and capacity")
    for kind, cells in kinds.items():
        say(True, f"used {kind}", " ".join(cells))
    return used


def check_pins(layout, spares, kinds, tie_high, ties, say):
    faults = []
    tie_nets = {}
    for inst, kind in ties.items():
        net = layout.net_of.get((inst, "L" if kind == "tielo" else "H"))
        if net is None:
            faults.append(f"{inst} drives nothing")
            continue
        tie_nets[net] = kind
        strangers = [f"{load[0]}/{load[1]}" for load in layout.loads[net] if not SPARE.match(load[0])]
        if strangers:
            faults.append(f"{inst} drives {', '.join(strangers[:3])}, which are no spares")

    for cluster, cells in spares.items():
        for inst, kind in cells:
            if kind in ("tielo", "tiehi"):
                continue
            for pin, direction in layout.pins[layout.master(inst)].items():
                net = layout.net_of.get((inst, pin))
                where = f"{inst}/{pin}"
                if kind.startswith("flop_"):
                    faults.extend(flop_pin(layout, inst, pin, kind[len("flop_"):], net, tie_nets))
                elif direction == "OUTPUT":
                    if net and layout.loads[net]:
                        faults.append(f"{where} drives {net}, but a spare output stays open")
                elif net not in tie_nets:
                    faults.append(f"{where} is on {net}, not on a spare tie")
                elif tie_nets[net] != ("tiehi" if kind in tie_high else "tielo"):
                    faults.append(f"{where} is on the {tie_nets[net]} net")
    say(not faults, "pins", "every spare pin on its rule" if not faults else
        f"{len(faults)} faults: " + "; ".join(faults[:40]))


def flop_pin(layout, inst, pin, domain, net, tie_nets):
    where = f"{inst}/{pin}"
    if pin == "D":
        return [] if tie_nets.get(net) == "tielo" else [f"{where} is on {net}, not on tie-low"]
    if pin == "SE":
        _, source, inverters = layout.upstream(inst, pin, PASSING)
        return [] if source == ("PIN", "scan_en") and inverters % 2 == 0 else \
            [f"{where} comes from {source} through {inverters} inverters, not from scan_en"]
    if pin == "CLK":
        _, source, _ = layout.upstream(inst, pin, CLOCK_PASSING)
        leaf = net
        faults = []
        if source != ("PIN", domain):
            faults.append(f"{where} is clocked from {source}, not from {domain}")
        driver = layout.driver(leaf) if leaf else None
        if driver is None or driver[0] == "PIN" or not layout.master(driver[0]).startswith("BUF"):
            faults.append(f"{where} is on {leaf}, which no tree buffer drives")
        else:
            gated = layout.upstream(driver[0], "A", re.compile(r"^BUF"))[1]
            if gated != ("PIN", domain):
                faults.append(f"{where} hangs behind {gated}, not on an ungated leaf")
        return faults
    if pin == "SI":
        _, source, inverters = layout.upstream(inst, pin, PASSING)
        if source is None:
            return [f"{where} is not driven"]
        if inverters % 2:
            return [f"{where} comes through {inverters} inverters"]
        if source[0] == "PIN":
            return [] if source[1].startswith("scan_in") else [f"{where} comes from port {source[1]}"]
        return [] if layout.master(source[0]).startswith("SDFH") and source[1] == "QN" else \
            [f"{where} comes from {source[0]}/{source[1]}, not from a chain flop"]
    if pin == "QN":
        loads = layout.downstream(inst, pin)
        chain = [(load, inverters) for load, inverters in loads if load[1] == "SI"
                 or (load[0] == "PIN" and load[1].startswith("scan_out"))
                 or (load[0] != "PIN" and layout.master(load[0]).startswith("DLL") and load[1] == "D")]
        others = [f"{load[0]}/{load[1]}" for load, inverters in loads if (load, inverters) not in chain]
        faults = []
        if len(chain) != 1 or chain[0][1] % 2:
            faults.append(f"{where} feeds {len(chain)} chain elements, "
                          f"through {[inverters for _, inverters in chain]} inverters")
        if others:
            faults.append(f"{where} also drives {', '.join(others[:3])}")
        return faults
    return [f"{where} is an unknown flop pin"]


def has_logic(layout, inst):
    """Whether logic, and not only a port, a register, a macro or buffers, feeds D."""
    _, source, _ = layout.upstream(inst, "D", PASSING)
    if source is None or source[0] == "PIN":
        return False
    master = layout.master(source[0])
    return not SEQUENTIAL.match(master) and not layout.masters.get(master, {}).get("class", "").startswith("BLOCK")


def read_registers(layout, control):
    registers = []
    for inst, component in layout.components.items():
        if SEQUENTIAL.match(component["master"]) and not SPARE.match(inst):
            _, source, _ = layout.upstream(inst, "CLK", CLOCK_PASSING)
            if not source or source[0] != "PIN":
                return None
            is_control = any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), inst)
                             for pattern in control)
            group = ("control" if is_control else "other") if has_logic(layout, inst) else "unfed"
            registers.append((inst, layout.centre(inst), source[1], group))
    return registers


def check_reach(layout, registers, by_kind, flops, reach, margin, say):
    """Registers with logic in front are held to the reach; those fed straight
    from a port or a register, or in a channel, are only reported."""
    bounds = {"control": reach["control"] + margin, "other": reach["other"] + margin}
    groups = dict(by_kind)
    for domain, cells in flops.items():
        groups[f"flop {domain}"] = cells
    for kind, cells in sorted(groups.items()):
        places = [layout.centre(inst) for inst in cells]
        domain = kind[len("flop "):] if kind.startswith("flop ") else None
        worst = {"control": (0.0, None), "other": (0.0, None), "unfed": (0.0, None)}
        for inst, (x, y), register_domain, group in registers:
            if domain and register_domain != domain:
                continue
            gap = min((abs(x - px) + abs(y - py) for px, py in places), default=math.inf)
            if gap > worst[group][0]:
                worst[group] = (gap, inst)
        for group in ("control", "other"):
            gap, inst = worst[group]
            say(gap <= bounds[group], f"reach {kind} {group}",
                f"{gap:.1f} um at most (at {inst}), {bounds[group]:.1f} um allowed")
        gap, inst = worst["unfed"]
        if inst:
            say(True, f"reach {kind} unfed", f"{gap:.1f} um at most (at {inst}), registers without "
                "logic in front or in a channel, not bounded")
    unserved = sorted({domain for _, _, domain, _ in registers} - {domain for domain, cells in flops.items() if cells})
    say(not unserved, "flop domains", "every domain has spare flops" if not unserved else
        f"no spare flop of {', '.join(unserved)}")


def check_capacity(layout, registers, by_kind, capacity, say, base=False):
    """With base, the base level's groups are reported against its bars for
    the next fix, and never fail."""
    prefix = "base capacity" if base else "capacity"
    for patterns, distance, needs in zip(capacity[0::3], capacity[1::3], capacity[2::3]):
        patterns = flow_check.tcl_words(patterns)
        group = [place for inst, place, _, kind in registers if kind != "unfed" and
                 any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), inst) for p in patterns)]
        if not group:
            say(base, f"{prefix} {' '.join(patterns)}", "no register matches")
            continue
        mean = (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
        for kind, need in parse_tcl_dict(needs).items():
            near = [inst for inst in by_kind.get(kind, [])
                    if abs(layout.centre(inst)[0] - mean[0]) + abs(layout.centre(inst)[1] - mean[1]) <= float(distance)]
            name = f"{prefix} {' '.join(patterns)} {kind}"
            within = f"within {float(distance):.1f} um of the group's mean place"
            if base:
                verdict = "still met" if len(near) >= int(need) else "no longer met"
                say(True, name, f"{len(near)} unused {within}, so the base's bar of {need} is {verdict} "
                    "(for the next fix, never a failure)")
            else:
                say(len(near) >= int(need), name, f"{len(near)} {within}, at least {need}")


def macro_boxes(layout):
    boxes = []
    for component in layout.components.values():
        master = layout.masters.get(component["master"], {})
        if master.get("class", "").startswith("BLOCK"):
            x, y = component["at"][0] / layout.units, component["at"][1] / layout.units
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    return boxes


def in_channel(place, macros, channel_max):
    """A macro within channel_max on two opposite sides, each macro's side
    widened by channel_max, as the spare stage decides it."""
    x, y = place
    reach = channel_max + 0.001
    sides = set()
    for x_low, y_low, x_high, y_high in macros:
        beside_y = y_low - reach <= y <= y_high + reach
        beside_x = x_low - reach <= x <= x_high + reach
        if beside_y and 0 <= x - x_high <= reach:
            sides.add("west")
        if beside_y and 0 <= x_low - x <= reach:
            sides.add("east")
        if beside_x and 0 <= y - y_high <= reach:
            sides.add("south")
        if beside_x and 0 <= y_low - y <= reach:
            sides.add("north")
    return {"west", "east"} <= sides or {"south", "north"} <= sides


class Items:
    def __init__(self, say):
        self.say = say
        self.failed = 0

    def __call__(self, passed, name, detail):
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def measure(args, say):
    items = Items(say)
    try:
        check(args, items)
    except (OSError, ValueError, KeyError) as error:
        items(False, "inputs", f"{type(error).__name__}: {error}")
    say(f"{'FAIL' if items.failed else 'PASS'} spares: {items.failed} items failed")
    return 1 if items.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow folder")
    parser.add_argument("--stage-report", required=True, help="the spare stage's reports/spares.txt")
    parser.add_argument("--used", help="the fix's list of used spare pins and their nets")
    parser.add_argument("--base-settings", help="the base level's flow folder, whose capacity groups are reported")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    return report_lines.run(measure, args, args.report)


if __name__ == "__main__":
    sys.exit(main())
