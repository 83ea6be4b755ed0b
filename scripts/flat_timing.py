#!/usr/bin/env python3
"""Flat timing of the top with its tiles at the slow and fast corners, in one table."""

import argparse
import concurrent.futures
import hashlib
import os
import shlex
import shutil
import subprocess
import sys

TOP = "duckweed_opa"
BLOCK = "opa_tile"
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def snapshot(build, stages, corners, inputs, folders=None):
    """Copy the layouts into one folder, so that every corner times the same files.

    Each level is read from its folder under build (an ECO level from a
    folder of its own) and copied under the level's name.
    """
    folders = {level: (folders or {}).get(level, level) for level in list(stages) + [BLOCK]}
    wanted = []
    for level, stage in stages.items():
        wanted += [f"{level}/{stage}.v", f"{level}/{stage}.def"]
        if stage == "6_eco":
            # The final stage records the netlist that its SPEF belongs to.
            spefs = [f"{level}/spef/{level}_{corner}.spef" for corner in corners]
            recorded = os.path.join(build, folders[level], "spef", f"{level}.netlist.sha256")
            netlist = os.path.join(build, folders[level], f"{stage}.v")
            if not os.path.exists(recorded) or not os.path.exists(netlist):
                return [os.path.relpath(recorded, build)]
            with open(netlist, "rb") as stream:
                digest = hashlib.sha256(stream.read()).hexdigest()
            if open(recorded).read().split()[:1] != [digest]:
                return [f"{folders[level]}/spef of {folders[level]}/{stage}.v (extracted from another netlist)"]
            wanted += spefs
    wanted.append(f"{BLOCK}/views/{BLOCK}.lef")
    wanted += [f"{BLOCK}/views/{BLOCK}_{corner}.lib" for corner in corners]

    def source(name):
        level, rest = name.split("/", 1)
        return os.path.join(build, folders[level], rest)

    missing = [name for name in wanted if not os.path.exists(source(name))]
    if missing:
        return missing
    shutil.rmtree(inputs, ignore_errors=True)
    for name in wanted:
        os.makedirs(os.path.dirname(os.path.join(inputs, name)), exist_ok=True)
        shutil.copy2(source(name), os.path.join(inputs, name))
    return []


def run_corner(arguments, corner, inputs, stage_dir):
    out = os.path.join(stage_dir, corner)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, FLAT_STAGE=arguments.stage, FLAT_CORNER=corner, FLAT_INPUTS=inputs,
               FLAT_OUT=out, FLAT_RUN=arguments.run, PLATFORM_DIR=arguments.platform,
               FLAT_BLOCK_STAGE=arguments.block_stage or "",
               FLAT_SDC=arguments.sdc or "", FLAT_EXTRA_SDC=arguments.extra_sdc or "")
    with open(os.path.join(out, "flat_timing.log"), "w") as log:
        status = subprocess.call(shlex.split(arguments.run) + ["scripts/flat_timing.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=env)
    return status, os.path.join(out, f"flat_timing_{corner}.txt")


def read_table(path):
    """Header lines and rows of one corner's table."""
    header, rows = [], []
    in_rows = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "family":
            in_rows = True
        elif in_rows and len(words) == 7:
            rows.append(words)
        elif not in_rows:
            header.append(line.rstrip())
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the layout tool's command line, ending before the script")
    parser.add_argument("--stage", default="4_place")
    parser.add_argument("--block-stage", help="the tile's stage, if not the top's")
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-folder", default=TOP, help="the top's folder under --build, for an ECO level")
    parser.add_argument("--block-folder", default=BLOCK, help="the tile's folder under --build, for a speed grade")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_NAMES))
    parser.add_argument("--sdc", help="constraints in place of the top's functional SDC")
    parser.add_argument("--extra-sdc", help="constraints read after the SDC")
    parser.add_argument("--expect-failure", metavar="GROUP",
                        help="pass only if the check fails and this group (family and link) fails at every corner")
    arguments = parser.parse_args()

    stage_dir = os.path.join(arguments.out, arguments.stage
                             + (f"_{arguments.block_stage}" if arguments.block_stage else ""))
    inputs = os.path.join(stage_dir, "inputs")
    stages = {TOP: arguments.stage, BLOCK: arguments.block_stage or arguments.stage}
    folders = {TOP: arguments.top_folder, BLOCK: arguments.block_folder}
    missing = snapshot(arguments.build, stages, arguments.corners, inputs, folders)
    if missing:
        print(f"FAIL flat timing: missing inputs {missing}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(len(arguments.corners)) as pool:
        results = list(pool.map(lambda corner: run_corner(arguments, corner, inputs, stage_dir), arguments.corners))

    header, rows, broken = [], [], []
    for corner, (status, table) in zip(arguments.corners, results):
        if not os.path.exists(table):
            broken.append(f"{corner}: no table, exit {status}, see {os.path.dirname(table)}/flat_timing.log")
            continue
        corner_header, corner_rows = read_table(table)
        header += [line for line in corner_header if line not in header and not line.startswith("Flat timing of")]
        rows += corner_rows
        if status not in (0, 1):
            broken.append(f"{corner}: exit {status}")

    # rows by group in the order of the first corner, each corner below
    order = []
    for row in rows:
        if (row[0], row[1]) not in order:
            order.append((row[0], row[1]))
    rank = {corner: position for position, corner in enumerate(CORNER_NAMES.values())}
    rows.sort(key=lambda row: (order.index((row[0], row[1])), rank.get(row[2], 9)))

    failing = [row for row in rows if row[3] == "untimed" or row[4] == "untimed" or row[5] != "0" or row[6] != "0"]
    lines = [f"Flat timing of {TOP}, corners "
             + " and ".join(CORNER_NAMES[corner] for corner in arguments.corners)] + header + [""]
    lines.append(f"{'family':8} {'link':14} {'corner':6} {'setup_wns_ps':>12} {'hold_wns_ps':>12} "
                 f"{'setup_failing':>13} {'hold_failing':>13}")
    lines += [f"{row[0]:8} {row[1]:14} {row[2]:6} {row[3]:>12} {row[4]:>12} {row[5]:>13} {row[6]:>13}" for row in rows]
    lines.append("")
    lines += [f"FAIL {line}" for line in broken]
    verdict = "FAIL" if failing or broken else "PASS"
    lines.append(f"{verdict}: {len(order)} groups at {len(arguments.corners)} corners, "
                 f"{len(failing)} rows failing or untimed")
    os.makedirs(arguments.out, exist_ok=True)
    summary = os.path.join(arguments.out, f"flat_timing_{os.path.basename(stage_dir)}.txt"
                           if arguments.block_stage else "flat_timing.txt")
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table: {summary}, worst paths: {stage_dir}/CORNER/flat_timing_CORNER_paths.txt")

    if arguments.expect_failure:
        family, link = arguments.expect_failure.split()
        caught = [row[2] for row in failing if (row[0], row[1]) == (family, link)]
        expected = [CORNER_NAMES[corner] for corner in arguments.corners]
        good = verdict == "FAIL" and not broken and sorted(caught) == sorted(expected)
        print(f"{'PASS' if good else 'FAIL'} expected failure of {family} {link}: failing at {caught or 'no corner'}")
        return 0 if good else 1
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
