#!/usr/bin/env python3
"""List the masks on which two GDS files differ under one top cell."""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

import report_lines

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class CheckError(Exception):
    pass


def default_tech():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyt") if platform else None


def kit_layers(tech):
    """Name and mask of each (layer, datatype) that the kit's KLayout files name.

    The layer properties name every layer with its purpose (M1 pin), so they
    come first. The LEF/DEF map of the technology adds the layers that only
    the DEF reader writes (DIEAREA on 235/0)."""
    if not tech:
        raise CheckError("no kit technology: give --tech or set PLATFORM_DIR or FLOW_HOME")
    try:
        root = ElementTree.parse(tech).getroot()
        properties = root.findtext("layer-properties_file")
        entries = []
        if properties:
            entries = ElementTree.parse(os.path.join(os.path.dirname(tech), properties)).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer map: {error}")

    names = {}
    for entry in entries:
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            words = name.split()
            mask = " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else name
            names[(int(source[1]), int(source[2]))] = (" ".join(words), mask)

    lefdef = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", lefdef):
        names.setdefault((int(layer), int(datatype)), (name, name.split(".")[0]))

    if not names:
        raise CheckError(f"{tech} and its layer properties name no layers")
    return names


def shape_key(shape):
    if shape.is_text():
        return f"text {shape.text}"
    polygon = shape.polygon
    return str(polygon) if polygon is not None else str(shape)


class CellContent:
    """Own shapes and placements of one cell, with a digest of everything below it.

    Placements refer to their cell by digest rather than by name, because
    the merge renames vias that two DEFs define under one name."""

    def __init__(self, cell, layers, contents):
        self.name = cell.name
        self.shapes = {}
        for index, pair in layers.items():
            keys = Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if keys:
                self.shapes[pair] = keys

        self.instances = Counter()
        self.children = {}
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = 0
            child = contents[instance.cell_index]
            key = (child.digest, str(array))
            self.instances[key] += 1
            self.children[key] = child

        self.layers = set(self.shapes)
        for child in self.children.values():
            self.layers |= child.layers

        digest = hashlib.sha256()
        for pair in sorted(self.shapes):
            digest.update(f"layer {pair}\n".encode())
            for key, count in sorted(self.shapes[pair].items()):
                digest.update(f"{key} {count}\n".encode())
        for key, count in sorted(self.instances.items()):
            digest.update(f"place {key} {count}\n".encode())
        self.digest = digest.hexdigest()


class Design:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} has no cell {top_name}")

        wanted = set(self.top.called_cells()) | {self.top.cell_index()}
        layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            layers[index] = (info.layer, info.datatype)
        contents = {}
        for index in self.layout.each_cell_bottom_up():
            if index in wanted:
                contents[index] = CellContent(self.layout.cell(index), layers, contents)
        self.content = contents[self.top.cell_index()]


class Change:
    def __init__(self):
        self.counts = Counter()
        self.cells = set()


def compare(reference, candidate, changes, seen):
    """Add to changes every layer on which two cells differ, following placements down."""
    if reference.digest == candidate.digest or (reference.digest, candidate.digest) in seen:
        return
    seen.add((reference.digest, candidate.digest))

    # own shapes
    for pair in reference.shapes.keys() | candidate.shapes.keys():
        before = reference.shapes.get(pair, Counter())
        after = candidate.shapes.get(pair, Counter())
        if before != after:
            changes[pair].counts["shapes removed"] += sum((before - after).values())
            changes[pair].counts["shapes added"] += sum((after - before).values())
            changes[pair].cells.add(candidate.name)

    # placements
    # A placement whose cell changed inside keeps its name and place, so it
    # is paired up and followed into the cell rather than marking all its layers.
    removed = reference.instances - candidate.instances
    added = candidate.instances - reference.instances
    places = {(reference.children[key].name, key[1]): key for key in removed}
    for key, count in added.items():
        match = places.get((candidate.children[key].name, key[1]))
        if match:
            compare(reference.children[match], candidate.children[key], changes, seen)
            paired = min(count, removed[match])
            removed[match] -= paired
            added[key] -= paired

    for side, leftover, parent in (("removed", removed, reference), ("added", added, candidate)):
        for key, count in leftover.items():
            if count > 0:
                for pair in parent.children[key].layers:
                    changes[pair].counts[f"instances {side}"] += count
                    changes[pair].cells.add(parent.name)


def xor_area(reference, candidate, pair, store):
    """Area in um2 of the flat XOR of one layer under both tops."""
    regions = []
    for design in (reference, candidate):
        index = design.layout.layer(db.LayerInfo(*pair))
        regions.append(db.Region(design.top.begin_shapes_rec(index), store))
    return (regions[0] ^ regions[1]).area() * reference.layout.dbu ** 2


def layer_text(pair, names):
    name, mask = names.get(pair, ("no name in the kit's map", "unnamed"))
    return f"{mask} {pair[0]}/{pair[1]} ({name})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="GDS of the base layout")
    parser.add_argument("--candidate", required=True, help="GDS to check, such as an ECO level's")
    parser.add_argument("--top", required=True, help="top cell, the same in both files")
    parser.add_argument("--allow", action="append", default=[], help="mask that may change (M1), every datatype")
    parser.add_argument("--tech", default=default_tech(), help="kit's KLayout technology (.lyt)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the flat XOR on changed layers")
    parser.add_argument("--report", help="a file that gets the same lines")
    args = parser.parse_args()
    return report_lines.run(measure, args, args.report)


def measure(args, say):
    start = time.monotonic()
    try:
        say(f"mask_list: {args.candidate} against {args.reference} under {args.top}")
        if args.threads < 1:
            raise CheckError(f"--threads {args.threads} is not a thread count")
        names = kit_layers(args.tech)
        masks = {mask for _, mask in names.values()}
        unknown = sorted(set(args.allow) - masks)
        if unknown:
            raise CheckError(f"allowed {', '.join(unknown)} is no mask in the kit's map")
        say(f"layer names from {args.tech}")
        say(f"allowed masks: {' '.join(sorted(set(args.allow))) or 'none'}")

        reference = Design(args.reference, args.top)
        candidate = Design(args.candidate, args.top)
        if reference.layout.dbu != candidate.layout.dbu:
            raise CheckError(f"database units differ: {reference.layout.dbu} and {candidate.layout.dbu} um")
        compared = sorted(reference.content.layers | candidate.content.layers)
        say(f"compared {len(compared)} layers: " + ", ".join(layer_text(pair, names) for pair in compared))

        changes = defaultdict(Change)
        compare(reference.content, candidate.content, changes, set())

        # Only the layers that differ are flattened, with a pinned thread count.
        store = db.DeepShapeStore()
        store.threads = args.threads
        refused = set()
        for pair in sorted(changes):
            counts = changes[pair].counts
            cells = sorted(changes[pair].cells)
            say(f"differs: {layer_text(pair, names)}: xor {xor_area(reference, candidate, pair, store):.4f} um2, "
                f"shapes +{counts['shapes added']} -{counts['shapes removed']}, "
                f"instances +{counts['instances added']} -{counts['instances removed']}, "
                f"in {', '.join(cells[:3])}{' and more' if len(cells) > 3 else ''}")
            if pair not in names:
                refused.add(f"{pair[0]}/{pair[1]} has no name in the kit's map")
            elif names[pair][1] not in args.allow:
                refused.add(f"{names[pair][1]} is not allowed")
        say(f"{len(changes)} of {len(compared)} layers differ, compared in {time.monotonic() - start:.1f} s")

    except Exception as error:
        say(f"mask_list: FAIL, cannot compare: {error}")
        return 1

    if refused:
        say(f"mask_list: FAIL, {'; '.join(sorted(refused))}")
        return 1
    changed = sorted({names[pair][1] for pair in changes})
    if changed:
        say(f"mask_list: PASS, only allowed masks differ ({' '.join(changed)})")
    else:
        say("mask_list: PASS, no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
