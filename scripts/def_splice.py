#!/usr/bin/env python3
"""Splice the wiring of a metal-only change, routed in a held-wire scratch session, into the patched DEF."""

import argparse
import re
import sys

import report_lines

NET_START = re.compile(r"^\s*- (\S+)")


def read_nets(path):
    """The NETS section's entries by name, as lists of lines, and the file's lines."""
    lines = open(path).read().split("\n")
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            entries[name] = [number, number]
        if name is not None:
            entries[name][1] = number
            if line.rstrip().endswith(";"):
                name = None
    return lines, entries


def split_entry(lines):
    """An entry's connection text, and its routing as a list of elements."""
    text = " ".join(line.strip() for line in lines).rstrip(";").strip()
    head, _, routing = text.partition("+ ROUTED ")
    elements = []
    if routing:
        for part in re.split(r"\s+NEW\s+", " " + routing.strip()):
            if part.strip():
                elements.append(part.strip())
    connections = re.sub(r"\s*\+ USE \w+.*$", "", head.strip())
    return connections, elements


def resolve(element):
    """Layer, points with * resolved, and what follows them (a via or a rectangle)."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    rest = []
    position = 1
    while position < len(words):
        if words[position] == "(" and not rest:
            end = words.index(")", position)
            values = words[position + 1:end]
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = end + 1
        else:
            rest.append(words[position])
            position += 1
    return layer, points, " ".join(rest)


def element_layers(element):
    layer, _, rest = resolve(element)
    names = [layer]
    via = re.match(r"(VIA\w*|\S+_\S+)", rest)
    if via:
        names.append(via.group(1))
    return names


def splice(args, say):
    allowed_layers = set(args.layer)
    allowed_vias = tuple(args.via)
    whole, tapped = [], []
    for line in open(args.nets):
        words = line.split()
        if not words:
            continue
        if words[0] == "whole" and len(words) == 2:
            whole.append(words[1])
        elif words[0] == "tap" and len(words) == 4:
            tapped.append(words[1])
        else:
            say(f"FAIL nets: unparsed line: {line.strip()}")
            return 1
    tapped = sorted(set(tapped))
    branch = {}
    for line in open(args.branches):
        words = line.split()
        if len(words) != 5 or words[1] in branch:
            say(f"FAIL branches: unparsed line: {line.strip()}")
            return 1
        branch[words[1]] = words[0]
    base_lines, base_entries = read_nets(args.base)
    routed_lines, routed_entries = read_nets(args.routed)
    replacements = {}
    failed = 0
    for name in whole + tapped:
        routed_name = name if name in whole else branch.get(name, "")
        if name not in base_entries or routed_name not in routed_entries:
            say(f"FAIL {name}: not in the patched DEF, or its wiring not in the routed one")
            failed += 1
            continue
        start, end = base_entries[name]
        base_connections, base_elements = split_entry(base_lines[start:end + 1])
        routed_start, routed_end = routed_entries[routed_name]
        routed_connections, routed_elements = split_entry(routed_lines[routed_start:routed_end + 1])
        base_pins = sorted(re.findall(r"\([^)]*\)", base_connections))
        routed_pins = sorted(re.findall(r"\([^)]*\)", routed_connections))
        if (base_pins != routed_pins) if name in whole else not set(routed_pins) < set(base_pins):
            say(f"FAIL {name}: its pins in the routed DEF do not match the patched one")
            failed += 1
            continue
        pins = len(re.findall(r"\([^)]*\)", base_connections))
        if not routed_elements and (name in tapped or pins > 1):
            say(f"FAIL {name}: not routed")
            failed += 1
            continue
        new_elements = routed_elements
        kept = [] if name in whole else base_elements
        outside = sorted({layer for element in new_elements for layer in element_layers(element)
                          if layer not in allowed_layers and not layer.startswith(allowed_vias)})
        if outside:
            say(f"FAIL {name}: new wiring on {', '.join(outside)}")
            failed += 1
            continue
        layers = sorted({layer for element in new_elements for layer in element_layers(element)})
        if new_elements:
            say(f"PASS {name}: {'whole' if name in whole else 'branch'}, {len(new_elements)} elements on {' '.join(layers)}")
        else:
            say(f"PASS {name}: one pin left, no wiring")
        body = []
        for line in base_lines[start:end + 1]:
            if line.strip().startswith("+ ROUTED"):
                break
            body.append(line.rstrip())
        body[-1] = body[-1].rstrip(";").rstrip()
        for index, element in enumerate(kept + new_elements):
            body.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {element}")
        body[-1] += " ;"
        replacements[start] = (end, body)
    if failed:
        say(f"FAIL splice: {failed} nets failed")
        return 1
    out = []
    position = 0
    for start in sorted(replacements):
        end, body = replacements[start]
        out.extend(base_lines[position:start])
        out.extend(body)
        position = end + 1
    out.extend(base_lines[position:])
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    say(f"PASS splice: {len(whole)} nets whole and {len(tapped)} branches into {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the patched DEF, with the base's wiring")
    parser.add_argument("--routed", required=True, help="the held-wire session's DEF")
    parser.add_argument("--nets", required=True, help="the change's net list: whole NET, or tap NET CELL PIN")
    parser.add_argument("--branches", required=True, help="the branch net of each tapped net: BRANCH NET CELL PIN DISTANCE")
    parser.add_argument("--layer", action="append", required=True, help="a routing layer that new wiring may use")
    parser.add_argument("--via", action="append", required=True, help="the start of a via name that new wiring may use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    return report_lines.run(splice, args, args.report)


if __name__ == "__main__":
    sys.exit(main())
