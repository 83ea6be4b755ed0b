#!/usr/bin/env python3
"""Four-state reset simulation of the top, on its RTL or on its gate netlists."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "reset_xcheck_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")
MACROS = ("fakeram_256x64",)


def patched_copy(sources, patch, folder):
    """The sources copied below folder, with the patch applied to the copy."""
    copy = os.path.join(folder, "source")
    shutil.rmtree(copy, ignore_errors=True)
    result = []
    for path in sources:
        relative = os.path.relpath(os.path.abspath(path), ROOT)
        target = os.path.join(copy, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        result.append(target)
    status = subprocess.run(["patch", "-p1", "-s", "-d", copy, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if status.returncode != 0:
        raise SystemExit(f"reset_xcheck: {patch} does not apply: {status.stdout}{status.stderr}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources of the top")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlists, the top's and its hardened blocks'")
    parser.add_argument("--patch", help="a fault applied to a copy of the RTL")
    parser.add_argument("--bench", default=BENCH, help="the bench, for a patched copy of it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list as its last word")
    arguments = parser.parse_args()
    if bool(arguments.rtl) == bool(arguments.netlist):
        raise SystemExit("reset_xcheck: give either --rtl or --netlist")

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    sources = arguments.rtl or arguments.netlist
    if arguments.patch:
        sources = patched_copy(sources, arguments.patch, arguments.out)

    # The RTL's clock gates instantiate the kit cell, and netlists need every
    # cell they use, the L and SL flavours through wrappers.
    files = gate_netlist.write_kit_models(arguments.out)
    if arguments.netlist:
        used = set()
        blocks = set()
        for path in arguments.netlist:
            for module in gate_netlist.read(path).values():
                blocks.add(module.name)
                used |= {cell for cell, _, _ in module.instances}
        wrappers = os.path.join(arguments.out, "cell_flavours.v")
        gate_netlist.write_flavour_wrappers(wrappers, used - blocks - set(MACROS), 0.05)
        files.append(wrappers)
    files += [SRAM_MODEL] + list(sources) + [arguments.bench]
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    log_path = os.path.join(arguments.out, "sim.log")
    command = shlex.split(arguments.simulator) + [os.path.abspath(file_list)]
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()
    passed = status == 0 and "reset xcheck PASS" in lines
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL")) or ": error" in line]
    for line in errors[:10]:
        print(line)
    if len(errors) > 10:
        print(f"... {len(errors) - 10} more")
    for line in lines:
        if line.startswith("reset xcheck"):
            print(line)
    print(f"simulation {time.time() - started:.1f} s, exit {status}, log {log_path}")
    print("reset xcheck " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
