#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    """Names of the MACROs that the LEF files define."""
    names = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def is_empty(cell):
    return cell.is_empty() and cell.child_instances() == 0


def fill_from(layout, source, wanted, macros):
    """Copy each wanted cell that is still empty from source, by name.

    Cells and macros that a LEF defines are shared by name, so the kit's
    cells inside a hardened block are the same cells as the top's own. Any
    other subcell, such as a via, is copied on its own, under a new name
    where the layout already has one, because two DEFs may give one name
    to different vias."""
    if abs(source.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"gds merge: database unit {source.dbu} differs from {layout.dbu}")
    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    copies = {}
    pending = [name for name in wanted if is_empty(layout.cell(name))]
    filled = set()

    def target_of(original):
        name = original.name
        if name in macros:
            target = layout.cell(name) or layout.create_cell(name)
            if is_empty(target):
                pending.append(name)
            return target
        if original.cell_index() not in copies:
            if layout.cell(name) is not None:
                name = layout.unique_cell_name(name)
            target = layout.create_cell(name)
            copies[original.cell_index()] = target.cell_index()
            copy_into(target, original)
        return layout.cell(copies[original.cell_index()])

    def copy_into(target, original):
        for index, layer in layers.items():
            target.shapes(layer).insert(original.shapes(index))
        for instance in original.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = target_of(source.cell(instance.cell_index)).cell_index()
            target.insert(array)

    while pending:
        name = pending.pop()
        target = layout.cell(name)
        original = source.cell(name)
        if original is None or not is_empty(target):
            continue
        copy_into(target, original)
        filled.add(name)
    return filled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts, kit first")
    parser.add_argument("--allow-empty", default="", help="regular expression of macros that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # Absolute LEF paths, since the technology's own are taken from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds merge: the DEF has no cell {args.top}")

    # The DEF reader draws each macro from its LEF. Those abstracts are
    # emptied and then filled from the cells' own layouts.
    macros = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    wanted = sorted(used & macros)
    for name in wanted:
        layout.cell(name).clear()

    for path in args.gds:
        source = db.Layout()
        source.read(path)
        filled = fill_from(layout, source, wanted, macros)
        print(f"gds merge: {len(filled)} cells from {path}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [name for name in wanted if is_empty(layout.cell(name))]
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"gds merge: {name} has no layout and stays empty")
    if missing:
        print(f"gds merge: no layout for {', '.join(missing)}", file=sys.stderr)
        return 1

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.out)
    print(f"gds merge: wrote {args.out} with {len(wanted)} cells and macros under {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
