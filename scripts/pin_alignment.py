#!/usr/bin/env python3
"""Check that every tile-to-tile net crosses its channel as one straight wire on a track."""

import argparse
import re
import sys
from collections import defaultdict

import report_lines


def tokens(path):
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', line):
                yield word


class Pin:
    def __init__(self, name, direction, layer, rect):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.rect = rect


def read_lef(path, master_name):
    """Pins and size of one macro, in microns."""
    words = list(tokens(path))
    at = 0
    size = None
    pins = {}
    inside = False
    while at < len(words):
        word = words[at]
        if word == "MACRO":
            inside = words[at + 1] == master_name
            at += 2
            continue
        if not inside:
            at += 1
            continue
        if word == "SIZE":
            size = (float(words[at + 1]), float(words[at + 3]))
            at += 4
        elif word == "PIN":
            name = words[at + 1]
            at += 2
            direction, use, layer, rect = "INPUT", "SIGNAL", None, None
            while not (words[at] == "END" and words[at + 1] == name):
                if words[at] == "DIRECTION":
                    direction = words[at + 1]
                elif words[at] == "USE":
                    use = words[at + 1]
                elif words[at] == "LAYER":
                    layer = words[at + 1]
                elif words[at] == "RECT" and rect is None:
                    rect = tuple(float(value) for value in words[at + 1:at + 5])
                at += 1
            at += 2
            if use == "SIGNAL" and rect is not None:
                pins[name] = Pin(name, direction, layer, rect)
        elif word == "END" and words[at + 1] == master_name:
            break
        else:
            at += 1
    if size is None:
        raise LookupError(f"{path} has no macro {master_name}")
    return size, pins


def read_def(path):
    words = list(tokens(path))
    design = {"units": 1000, "tracks": defaultdict(list), "components": {}, "pins": {}, "nets": {}}
    at = 0
    while at < len(words):
        word = words[at]
        if word == "UNITS" and words[at + 1] == "DISTANCE":
            design["units"] = int(words[at + 3])
            at += 4
        elif word == "TRACKS":
            axis, start, _, count, _, step, _, layer = words[at + 1:at + 9]
            design["tracks"][(layer, axis)].append((int(start), int(count), int(step)))
            at += 9
        elif word in ("COMPONENTS", "PINS", "NETS") and words[at + 2] == ";":
            section = word
            at += 3
            body = []
            while not (words[at] == "END" and words[at + 1] == section):
                body.append(words[at])
                at += 1
            at += 2
            for statement in split(body):
                if section == "COMPONENTS":
                    component(design, statement)
                elif section == "PINS":
                    port(design, statement)
                else:
                    net(design, statement)
        else:
            at += 1
    return design


def split(body):
    current = []
    for word in body:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)


def component(design, statement):
    name, master = statement[1], statement[2]
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
            design["components"][name] = (master, x, y, orient)
            return
    design["components"][name] = (master, None, None, None)


def port(design, statement):
    name = statement[1]
    layer, rect, place = None, None, None
    for index, word in enumerate(statement):
        if word == "LAYER":
            layer = statement[index + 1]
            numbers = [int(value) for value in statement[index + 2:index + 10] if value not in "()"]
            rect = tuple(numbers[:4])
        elif word in ("PLACED", "FIXED"):
            place = (int(statement[index + 2]), int(statement[index + 3]))
    if layer and place:
        x0, y0, x1, y1 = rect
        design["pins"][name] = (layer, (place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1))


def net(design, statement):
    name = statement[1]
    members = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        members.append((statement[index + 1], statement[index + 2]))
        index += 4
    design["nets"][name] = members


def placed_rect(rect, size, x, y, orient, units):
    """A LEF rectangle (microns) of a placed instance, in database units."""
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient != "N":
        raise ValueError(orient)
    return (x + round(x0 * units), y + round(y0 * units), x + round(x1 * units), y + round(y1 * units))


def edge(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if abs(x0) < 1e-6:
        return "W"
    if abs(x1 - width) < 1e-6:
        return "E"
    if abs(y0) < 1e-6:
        return "S"
    if abs(y1 - height) < 1e-6:
        return "N"
    return None


FACING = {"E": "W", "W": "E", "N": "S", "S": "N"}
# A port may reach its tile pin through this many buffers and delay cells.
DRIVER_DEPTH = 3


def on_track(design, layer, axis, value):
    for start, count, step in design["tracks"].get((layer, axis), []):
        if value >= start and (value - start) % step == 0 and (value - start) // step < count:
            return True
    return False


def check(lef, def_path, master, max_channel, port_prefix="pb_out"):
    size, pins = read_lef(lef, master)
    design = read_def(def_path)
    units = design["units"]
    tiles = {name: place for name, place in design["components"].items() if place[0] == master}
    failures = []
    counts = defaultdict(int)

    for name, (_, x, y, orient) in sorted(tiles.items()):
        if x is None:
            failures.append(f"{name}: not placed")
        elif orient != "N":
            failures.append(f"{name}: orientation {orient}, tiles must be unmirrored")
    if failures:
        return failures, counts, 0

    def box_of(tile):
        _, x, y, _ = tiles[tile]
        return x, y, x + round(size[0] * units), y + round(size[1] * units)

    def facing(tile, side):
        """The nearest tile beyond one edge whose span overlaps this one's."""
        x0, y0, x1, y1 = box_of(tile)
        best = None
        for other in tiles:
            ox0, oy0, ox1, oy1 = box_of(other)
            if other == tile:
                continue
            if side in "EW" and oy0 < y1 and oy1 > y0:
                gap = ox0 - x1 if side == "E" else x0 - ox1
            elif side in "NS" and ox0 < x1 and ox1 > x0:
                gap = oy0 - y1 if side == "N" else y0 - oy1
            else:
                continue
            if gap >= 0 and (best is None or gap < best[1]):
                best = (other, gap)
        return best

    def centre(tile, pin, axis):
        _, x, y, orient = tiles[tile]
        rect = placed_rect(pin.rect, size, x, y, orient, units)
        return (rect[1] + rect[3]) // 2 if axis == "Y" else (rect[0] + rect[2]) // 2

    # Every net from a tile output to a tile input
    checked = 0
    reached = set()
    for net_name, members in sorted(design["nets"].items()):
        ends = [(inst, pins[name]) for inst, name in members if inst in tiles and name in pins]
        drivers = [(inst, pin) for inst, pin in ends if pin.direction == "OUTPUT"]
        loads = [(inst, pin) for inst, pin in ends if pin.direction != "OUTPUT"]
        if len(drivers) != 1 or not loads:
            continue
        tile, pin = drivers[0]
        label = f"{tile}/{pin.name}"
        reached.add((tile, pin.name))
        checked += 1
        counts[re.sub(r"\[\d+\]$", "", pin.name)] += 1
        if len(loads) > 1:
            failures.append(f"{label}: net {net_name} reaches {len(loads)} tile inputs, a straight wire reaches one")
            continue
        if len(members) > 2:
            failures.append(f"{label}: net {net_name} also reaches {len(members) - 2} other pins, so it is no straight wire")
            continue
        other, target = loads[0]
        side = edge(pin.rect, size)
        found = facing(tile, side) if side else None
        if found is None or found[0] != other:
            failures.append(f"{label}: {other}/{target.name} is not the tile across its {side} edge")
            continue
        gap = found[1]
        if gap > round(max_channel * units):
            failures.append(f"{label}: channel to {other} is {gap / units:.3f} um, over {max_channel} um")
        if edge(target.rect, size) != FACING[side]:
            failures.append(f"{label}: {other}/{target.name} is not on the {FACING[side]} edge")
            continue
        if target.layer != pin.layer:
            failures.append(f"{label}: on {pin.layer}, {other}/{target.name} on {target.layer}")
            continue
        axis = "Y" if side in "EW" else "X"
        a, b = centre(tile, pin, axis), centre(other, target, axis)
        if a != b:
            failures.append(f"{label}: track {a / units:.3f} um, {other}/{target.name} at {b / units:.3f} um")
        elif not on_track(design, pin.layer, axis, a):
            failures.append(f"{label}: {a / units:.3f} um is on no {pin.layer} track of the top")

    # Every output that faces another tile must be one of those nets
    for tile in sorted(tiles):
        for pin in sorted(pins.values(), key=lambda p: p.name):
            side = edge(pin.rect, size)
            if pin.direction != "OUTPUT" or side is None or (tile, pin.name) in reached:
                continue
            found = facing(tile, side)
            if found is not None:
                failures.append(f"{tile}/{pin.name}: faces {found[0]} but drives no pin of it directly")

    # A tile pin and its port, such as the passing bus out, sit on one line,
    # directly or through a buffer placed on that line. Hold repair may add
    # delay cells on the same net, which are followed too.
    net_of = {}
    traced = set()
    for net_name, members in design["nets"].items():
        for member in members:
            net_of[member] = net_name
    for net_name, members in design["nets"].items():
        ports = [name for inst, name in members if inst == "PIN"]
        cells = [(inst, name) for inst, name in members if inst != "PIN"]
        if len(ports) != 1 or len(cells) != 1 or ports[0] not in design["pins"]:
            continue
        inst, name = cells[0]
        for _ in range(DRIVER_DEPTH):
            if inst in tiles:
                break
            master = design["components"].get(inst, ("",))[0]
            if not master.startswith(("BUF", "HB")):
                break
            before = design["nets"].get(net_of.get((inst, "A")), [])
            sources = [(other, pin_name) for other, pin_name in before if other != inst]
            if len(before) != 2 or len(sources) != 1:
                break
            inst, name = sources[0]
        if inst not in tiles:
            continue
        tile = inst
        pin = pins.get(name)
        side = edge(pin.rect, size) if pin else None
        if side not in ("N", "S"):
            continue
        layer, rect = design["pins"][ports[0]]
        _, x, y, orient = tiles[tile]
        here = placed_rect(pin.rect, size, x, y, orient, units)
        counts["port " + re.sub(r"\[\d+\]$", "", ports[0])] += 1
        traced.add(ports[0])
        if (here[0] + here[2]) // 2 != (rect[0] + rect[2]) // 2 or layer != pin.layer:
            failures.append(f"{tile}/{name}: port {ports[0]} on {layer} at x {(rect[0] + rect[2]) / 2 / units:.3f} um, "
                            f"pin on {pin.layer} at {(here[0] + here[2]) / 2 / units:.3f} um")
    for name in sorted(design["pins"]):
        if name.startswith(port_prefix) and name not in traced:
            failures.append(f"port {name}: not traced to a tile pin, directly or through buffers and delay cells")
    return failures, counts, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the tile")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the top")
    parser.add_argument("--master", default="opa_tile")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest channel in um")
    parser.add_argument("--report", help="a file that gets the same lines")
    args = parser.parse_args()
    return report_lines.run(measure, args, args.report)


def measure(args, say):
    try:
        failures, counts, checked = check(args.lef, args.def_path, args.master, args.max_channel)
    except (OSError, LookupError) as error:
        say(f"pin_alignment: FAIL, {error}")
        return 1
    for group in sorted(counts):
        say(f"{group:24s} {counts[group]:6d}")
    for failure in failures[:50]:
        say(f"FAIL {failure}")
    if len(failures) > 50:
        say(f"FAIL ... {len(failures) - 50} more")
    if checked == 0:
        say("pin_alignment: FAIL, no tile-to-tile net found")
        return 1
    verdict = "PASS" if not failures else "FAIL"
    say(f"pin_alignment: {verdict}, {checked} tile-to-tile nets, {len(failures)} misaligned")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
