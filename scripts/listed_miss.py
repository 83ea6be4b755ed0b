#!/usr/bin/env python3
"""Run one of the project's own checks under its key in signoff/pending.

A failing check passes the build only while signoff/pending lists its key,
and a listed key whose check passes fails the build, since the row must go.
"""

import argparse
import subprocess
import sys
from pathlib import Path


def listed_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("key")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    if ":" in args.key:
        parser.error("an own check's key has no colon")

    keys = listed_keys(args.pending) if Path(args.pending).exists() else {}
    status = subprocess.call(command)
    listed = args.key in keys
    if status == 0 and listed:
        print(f"{args.key}: passes but is still listed in {args.pending}; remove the row")
        return 1
    if status != 0 and listed:
        print(f"{args.key}: MISS, listed in {args.pending}: {keys[args.key]}")
        return 0
    if status != 0:
        print(f"{args.key}: FAIL, not listed in {args.pending}")
    return status


if __name__ == "__main__":
    sys.exit(main())
