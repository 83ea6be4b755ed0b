#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# Repair uses the clock-type inverters on data nets too.
INVERTERS = ("INV", "CKINV")


def tcl_words(text):
    """Split a Tcl list into its words; braced words keep their inner text."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(folder):
    """The plain 'set NAME VALUE' commands of the level's settings files.

    A settings file that sources another level's file (a speed grade's)
    takes that file's commands first, so its own settings override them.
    """
    settings = {}
    for name in ("settings.tcl", "place.tcl"):
        read_settings_file(os.path.join(folder, name), settings)
    return settings


def read_settings_file(path, settings):
    if not os.path.exists(path):
        return
    command = ""
    depth = 0
    for line in open(path):
        if depth == 0 and line.lstrip().startswith("#"):
            continue
        command += line
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        words = tcl_words(command)
        command = ""
        if len(words) == 3 and words[0] == "set":
            settings[words[1]] = words[2]
        elif len(words) == 2 and words[0] == "source":
            if not os.path.exists(words[1]):
                sys.exit(f"settings: {path} sources {words[1]}, which does not exist")
            read_settings_file(words[1], settings)


def read_lefs(paths):
    """Masters with class and size, and the routing layers in order."""
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        master = None
        layer = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif master is not None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and master is not None and len(words) == 2 and words[1] in masters:
                master = None
    return masters, layers, sites


def read_def(path):
    tokens = open(path).read().split()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "special_wires": [], "wire_layers": set()}
    index = 0

    def statement(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            words, index = statement(index)
            design["units"] = int(words[3])
        elif token == "DIEAREA":
            words, index = statement(index)
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers[:4]
        elif token == "ROW":
            words, index = statement(index)
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step, words[2]))
        elif token == "COMPONENTS":
            _, index = statement(index)
            while tokens[index] != "END":
                words, index = statement(index)
                component = {"master": words[2], "status": None, "at": None, "orient": None}
                for position, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        component["status"] = word
                        component["at"] = (int(words[position + 2]), int(words[position + 3]))
                        component["orient"] = words[position + 5]
                design["components"][words[1]] = component
            index += 2
        elif token == "PINS":
            _, index = statement(index)
            while tokens[index] != "END":
                words, index = statement(index)
                pin = {"layer": None, "rect": None, "at": None, "use": "SIGNAL", "layers": set()}
                for position, word in enumerate(words):
                    if word == "LAYER":
                        pin["layers"].add(words[position + 1])
                        if pin["layer"] is None:
                            pin["layer"] = words[position + 1]
                            pin["rect"] = [int(words[position + n]) for n in (3, 4, 7, 8)]
                    elif word in ("PLACED", "FIXED"):
                        pin["at"] = (int(words[position + 2]), int(words[position + 3]))
                    elif word == "USE":
                        pin["use"] = words[position + 1]
                design["pins"][words[1]] = pin
            index += 2
        elif token == "SPECIALNETS":
            _, index = statement(index)
            while tokens[index] != "END":
                words, index = statement(index)
                wire = None
                for position, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                        design["special_layers"].add(words[position + 1])
                        wire = {"net": words[1], "layer": words[position + 1],
                                "width": int(words[position + 2]), "points": []}
                        design["special_wires"].append(wire)
                    elif word == "(" and wire is not None and position + 3 < len(words):
                        # a point; "*" repeats the last one's coordinate
                        last = wire["points"][-1] if wire["points"] else (None, None)
                        x, y = words[position + 1], words[position + 2]
                        if x == "*" or re.fullmatch(r"-?\d+", x):
                            wire["points"].append((last[0] if x == "*" else int(x),
                                                   last[1] if y == "*" else int(y)))
            index += 2
        elif token == "NETS":
            _, index = statement(index)
            while tokens[index] != "END":
                words, index = statement(index)
                connections = []
                position = 2
                while position < len(words) and words[position] == "(":
                    connections.append((words[position + 1], words[position + 2]))
                    position += 4
                for place, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        design["wire_layers"].add(words[place + 1])
                design["nets"][words[1]] = connections
            index += 2
        else:
            index += 1
    return design


def unescape(name):
    return name.replace("\\", "")


def layer_range(text):
    low, high = text.split("-")
    return low, high


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def check(arguments):
    report = Report()
    settings = read_settings(arguments.flow)
    if not settings:
        report.item(False, "settings", f"no settings found in {arguments.flow}")
        return report

    lef_paths = list(arguments.lef)
    if arguments.platform:
        lef_paths = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7_tech_*.lef"))) + \
            sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + lef_paths
    masters, routing_layers, sites = read_lefs(lef_paths)
    design = read_def(arguments.def_file)
    units = design["units"]
    limits = tomllib.load(open(arguments.limits, "rb")) if arguments.limits else {}

    die = design["die"]
    rows = design["rows"]
    if not die or not rows:
        report.item(False, "outline", "the DEF has no die or no rows")
        return report
    if any(row[3] not in sites for row in rows):
        report.item(False, "outline", "a row's site is in no LEF")
        return report
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] + int(round(sites[row[3]][1] * units)) for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    # utilization
    cell_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            cell_area += master["size"][0] * master["size"][1]
    report.item(not unknown, "masters", f"{len(unknown)} masters without a LEF" + (f" ({sorted(unknown)[:5]})" if unknown else ""))
    utilization = cell_area / core_area
    if "floorplan_utilization" in settings:
        # The outline is fixed, so the placed cells stay within the frozen
        # figure; the tree and repair then add about five points.
        target = float(settings["floorplan_utilization"])
        report.item(utilization <= target, "utilization",
                    f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core, at most {100 * target:.1f}%")
    else:
        report.item(False, "utilization", "the settings give no floorplan_utilization")

    # keep-outs
    keep_outs = [[float(value) * units for value in tcl_words(box)] for box in tcl_words(settings.get("keep_outs", ""))]
    halo = [float(value) * units for value in tcl_words(settings.get("macro_halo", "0 0"))]
    blocks = []
    outside = []
    kept_out = []
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        if component["at"] is None:
            unplaced.append(name)
            continue
        width, height = (int(round(size * units)) for size in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["at"][0], component["at"][1], component["at"][0] + width, component["at"][1] + height)
        if master["class"].startswith("BLOCK"):
            blocks.append((name, component, box))
            continue
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
        for area in keep_outs:
            if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                kept_out.append(name)
    report.item(not unplaced, "placed", f"{len(unplaced)} unplaced instances" + (f" ({unplaced[:3]})" if unplaced else ""))
    report.item(not outside, "keep-outs: core margin", f"{len(outside)} cells outside the core" + (f" ({outside[:3]})" if outside else ""))
    report.item(not kept_out, "keep-outs: blockages", f"{len(kept_out)} cells in {len(keep_outs)} keep-out areas")
    near = []
    for name, component, box in blocks:
        grown = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        for other, item in design["components"].items():
            master = masters.get(item["master"])
            if master is None or item["at"] is None or master["class"].startswith("BLOCK"):
                continue
            x, y = item["at"]
            if grown[0] <= x < grown[2] and grown[1] <= y < grown[3]:
                near.append(other)
    report.item(not near, "keep-outs: macro halos", f"{len(near)} cells within the halo of {len(blocks)} macros")

    # macro orientation
    allowed = tcl_words(settings.get("macro_orientations", "N"))
    wrong = [name for name, component, _ in blocks if component["orient"] not in allowed]
    unfixed = [name for name, component, _ in blocks if component["status"] != "FIXED"]
    report.item(not wrong and not unfixed, "macro orientation",
                f"{len(blocks)} macros, {len(wrong)} not in {allowed}, {len(unfixed)} not fixed")

    # pin sides and layers
    sides = dict(zip(*[iter(tcl_words(settings.get("pin_sides", "")))] * 2))
    side_layers = dict(zip(*[iter(tcl_words(settings.get("pin_layers", "")))] * 2))
    if "pin_layer_west_east" in settings:
        side_layers.setdefault("west", settings["pin_layer_west_east"])
        side_layers.setdefault("east", settings["pin_layer_west_east"])
    if "pin_layer_north_south" in settings:
        side_layers.setdefault("north", settings["pin_layer_north_south"])
        side_layers.setdefault("south", settings["pin_layer_north_south"])
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def edge_of(pin):
        x, y = pin["at"]
        half = max(abs(pin["rect"][0]), abs(pin["rect"][2]), abs(pin["rect"][1]), abs(pin["rect"][3]))
        if x - half <= die[0]:
            return "west"
        if x + half >= die[2]:
            return "east"
        if y - half <= die[1]:
            return "south"
        if y + half >= die[3]:
            return "north"
        return "inside"

    misplaced = []
    unlisted = []
    for name, pin in signal_pins.items():
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in tcl_words(patterns))]
        if not expected:
            unlisted.append(name)
            continue
        edge = edge_of(pin)
        if edge != expected[0]:
            misplaced.append(f"{name} on {edge}, not {expected[0]}")
        elif side_layers.get(edge) and pin["layer"] != side_layers[edge]:
            misplaced.append(f"{name} on {pin['layer']}, not {side_layers[edge]}")
    report.item(bool(sides) and not misplaced and not unlisted, "pin sides",
                f"{len(signal_pins)} pins, {len(misplaced)} misplaced, {len(unlisted)} on no listed side"
                + (f" ({(misplaced + unlisted)[:3]})" if misplaced or unlisted else ""))

    # input and forwarded output on one track
    pairs = list(zip(*[iter(tcl_words(settings.get("pin_pairs", "")))] * 2))
    off_track = []
    paired = 0
    for source, forward in pairs:
        for name in signal_pins:
            bit = re.fullmatch(re.escape(source) + r"(\[\d+\])?", name)
            if not bit:
                continue
            partner = forward + (bit.group(1) or "")
            if partner not in signal_pins:
                off_track.append(f"{name} has no {partner}")
                continue
            first, second = signal_pins[name], signal_pins[partner]
            edges = {edge_of(first), edge_of(second)}
            along = 1 if edges == {"west", "east"} else 0 if edges == {"north", "south"} else None
            if along is None or first["at"][along] != second["at"][along] or first["layer"] != second["layer"]:
                off_track.append(f"{name} and {partner}")
            paired += 1
    report.item(bool(pairs) and not off_track, "pin pairs",
                f"{paired} pairs on opposite edges, {len(off_track)} off their partner's track"
                + (f" ({off_track[:3]})" if off_track else ""))

    clock = tcl_words(settings.get("clock_pin", ""))
    if clock:
        name, side, share = clock[0], clock[1], float(clock[2])
        pin = signal_pins.get(name)
        length = (die[3] - die[1]) if side in ("west", "east") else (die[2] - die[0])
        along = pin["at"][1] if side in ("west", "east") else pin["at"][0] if pin else 0
        good = pin is not None and edge_of(pin) == side and abs(along - share * length) <= 0.01 * length
        report.item(good, "clock pin", f"{name} at {along / units:.3f} um of the {side} edge, wanted {share * length / units:.3f}")

    # routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    top_supply = limits.get("routing", {}).get("top_supply_layer", top_layer)
    if top_layer and routing_layers:
        level = {layer: position for position, layer in enumerate(routing_layers)}
        used = set()
        for key in ("routing_layers", "clock_routing_layers"):
            if key in settings:
                used.update(layer_range(settings[key]))
        used.update(pin["layer"] for pin in signal_pins.values() if pin["layer"])
        used.update(design["wire_layers"])
        supply = set(design["special_layers"])
        for pin in design["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                supply.update(pin["layers"])
        above = sorted(layer for layer in used if layer in level and level[layer] > level[top_layer])
        supply_above = sorted(layer for layer in supply if layer in level and level[layer] > level[top_supply])
        report.item(not above and not supply_above, "routing layers",
                    f"signals on {sorted(used & set(level))}, supplies on {sorted(supply & set(level))}; "
                    f"top {top_layer}, supplies {top_supply}")
    else:
        report.item(False, "routing layers", "no top_layer in the limits, or no routing layers in the LEF")

    # scan flops and chains
    flops = {}
    latches = {}
    flavours = {}
    cells = 0
    for name, component in design["components"].items():
        master_name = component["master"]
        master = masters.get(master_name, {"class": ""})
        if master["class"] == "CORE":
            cells += 1
            tag = re.search(r"_ASAP7_75t_([A-Z]+)$", master_name)
            if tag:
                flavours[tag.group(1)] = flavours.get(tag.group(1), 0) + 1
        if re.match(r"(DFF|SDF|ASYNC_DFF)", master_name):
            flops[name] = master_name
        elif re.match(r"D[HL]Lx", master_name):
            latches[name] = master_name
    excluded = [pattern for pattern in tcl_words(settings.get("scan_exclude", ""))]
    must_scan = {name for name in flops if not any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in excluded)}
    scanned = {name for name in must_scan if flops[name].startswith("SDF")}
    share = len(scanned) / len(must_scan) if must_scan else 0.0
    report.item(bool(must_scan) and share == 1.0, "scan flop share",
                f"{len(scanned)} of {len(must_scan)} flops are scan flops ({100 * share:.2f}%), {len(flops) - len(must_scan)} excluded")

    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    # Loads of a net, also behind the buffers and inverter pairs that repair puts on it
    def behind(net, depth=0, inverted=False):
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if not inverted:
                    found.append((instance, pin))
                continue
            master_name = design["components"][instance]["master"]
            if pin == "A" and master_name.startswith(("BUF", "HB") + INVERTERS) and depth < 32:
                found += behind(net_of.get((instance, "Y")), depth + 1, inverted ^ master_name.startswith(INVERTERS))
            elif not inverted:
                found.append((instance, pin))
        return found

    def loads(net, pin_name):
        return [instance for instance, pin in behind(net) if pin == pin_name and instance != "PIN"]

    def drives_port(net, port):
        return ("PIN", port) in behind(net)

    chains = [tcl_words(chain) for chain in tcl_words(settings.get("scan_chains", ""))]
    exit_latch = settings.get("scan_exit_latch", "1") != "0"
    on_chain = {}
    lengths = []
    broken = []
    for chain in chains:
        scan_in, scan_out = chain[0], chain[1]
        if len(chain) > 2 and chain[2] in ("through", "wired"):
            block_in, block_out = tcl_words(chain[4])
            net = net_of.get(("PIN", scan_in))
            for block in tcl_words(chain[3]):
                if (block, block_in) not in [item for item in behind(net)]:
                    broken.append(f"{scan_in} misses {block}")
                    break
                net = net_of.get((block, block_out))
            else:
                # the top may end a chain that leaves a block in one flop of its own
                tail = [instance for instance in loads(net, "SI") if instance in flops]
                if not drives_port(net, scan_out) and len(tail) == 1 \
                        and drives_port(net_of.get((tail[0], "QN")), scan_out):
                    on_chain[tail[0]] = scan_in
                elif not drives_port(net, scan_out):
                    broken.append(f"{scan_in} does not reach {scan_out}")
            lengths.append(0)
            continue
        net = net_of.get(("PIN", scan_in))
        count = 0
        current = loads(net, "SI")
        ended = False
        while len(current) == 1 and current[0] in flops and current[0] not in on_chain:
            on_chain[current[0]] = scan_in
            count += 1
            net = net_of.get((current[0], "QN"))
            following = loads(net, "SI")
            latch = [instance for instance in loads(net, "D") if instance in latches]
            if not following and exit_latch and len(latch) == 1:
                ended = drives_port(net_of.get((latch[0], "Q")), scan_out)
                break
            if not following and not exit_latch:
                ended = drives_port(net, scan_out)
                break
            current = following
        lengths.append(count)
        if not ended:
            broken.append(f"{scan_in} after {count} flops")
    missing = len(scanned) - len(on_chain)
    report.item(bool(chains) and not broken and missing == 0, "scan chains",
                f"{len(chains)} chains of {lengths} flops, " + ("each to a lockup latch, " if exit_latch else "") + f"{missing} scan flops on none"
                + (f"; broken: {broken}" if broken else ""))

    # scan enable reaches every scan flop and clock gate, through buffers or inverter pairs
    outputs = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin_name in connections:
            if instance != "PIN" and pin_name in outputs:
                driver[net] = instance
    enable = settings.get("scan_enable", "scan_en")
    cut_off = []
    enabled = [name for name, component in design["components"].items()
               if component["master"].startswith(("SDF", "ICG"))]
    for name in enabled:
        net = net_of.get((name, "SE"))
        inversions = 0
        reached = False
        for _ in range(64):
            if net is None or net not in design["nets"]:
                break
            if ("PIN", enable) in design["nets"][net]:
                reached = inversions % 2 == 0
                break
            source = driver.get(net)
            if source is None or not design["components"][source]["master"].startswith(("BUF", "HB") + INVERTERS):
                break
            inversions += design["components"][source]["master"].startswith(INVERTERS)
            net = net_of.get((source, "A"))
        if not reached:
            cut_off.append(unescape(name))
    report.item(bool(enabled) and not cut_off, "scan enable",
                f"{len(enabled) - len(cut_off)} of {len(enabled)} scan flops and clock gates take {enable} on SE"
                + (f" ({cut_off[:3]})" if cut_off else ""))

    # threshold flavours
    limit = float(settings.get("slvt_share_max", "0.32"))
    slvt = flavours.get("SL", 0) / cells if cells else 1.0
    report.item(cells > 0 and slvt <= limit, "SLVT share",
                f"{100 * slvt:.1f}% of {cells} cells, at most {100 * limit:.0f}%")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="the level's settings folder")
    parser.add_argument("--platform", help="the kit's platform folder, for its LEFs")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--limits", help="the level's limits file (default signoff/LEVEL.limits.toml)")
    arguments = parser.parse_args()
    if arguments.limits is None:
        arguments.limits = f"signoff/{arguments.level}.limits.toml"
    for path in [arguments.def_file, arguments.limits] + arguments.lef:
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    report = check(arguments)
    print(f"{arguments.level}: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
