#!/usr/bin/env python3
"""Write the manifest of one hand-off folder, after checking that it holds exactly the expected files."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUN_NAME = re.compile(r"^[A-Za-z0-9][A-Za-z0-9_.+-]*$")


def git(repository, *words):
    result = subprocess.run(["git", "-C", str(repository), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise OSError(result.stderr.strip() or f"git {words[0]} failed")
    return result.stdout


def commit_of(repository):
    """HEAD, with -dirty when the work tree differs from it or holds untracked files."""
    head = git(repository, "rev-parse", "--verify", "HEAD").strip()
    changes = git(repository, "status", "--porcelain")
    return head + ("-dirty" if changes.strip() else "")


def files_in(folder, manifest):
    found = []
    for directory, names, files in os.walk(folder):
        names.sort()
        for name in sorted(files):
            path = Path(directory, name).relative_to(folder).as_posix()
            if path not in (manifest, manifest + ".new"):
                found.append(path)
    return found


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def problems_of(folder, expected, found):
    problems = []
    for path in sorted(set(expected)):
        full = folder / path
        if not full.is_file():
            problems.append(f"missing {path}")
        elif full.stat().st_size == 0:
            problems.append(f"empty {path}")
    for path in found:
        if path not in expected:
            problems.append(f"unexpected {path}")
    for path in expected:
        if any(character.isspace() for character in path) or Path(path).is_absolute() or ".." in Path(path).parts:
            problems.append(f"path {path!r} is not a plain relative path")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="the level's hand-off folder")
    parser.add_argument("--run", default="", help="name of the run that built the folder")
    parser.add_argument("--name", default="MANIFEST.txt", help="file name of the manifest in the folder")
    parser.add_argument("--repository", type=Path, default=ROOT, help="work tree the folder was built from")
    parser.add_argument("expected", nargs="*", help="every file that the folder must hold, by its path inside it")
    arguments = parser.parse_args()
    folder = arguments.folder
    manifest = folder / arguments.name

    problems = []
    if not arguments.run:
        problems.append("no run name given (make handoff RUN=NAME)")
    elif not RUN_NAME.match(arguments.run):
        problems.append(f"run name {arguments.run!r} holds characters other than letters, digits and _.+-")
    if not arguments.expected:
        problems.append("no expected file given")
    if not folder.is_dir():
        problems.append(f"{folder} is not a folder")
    else:
        problems += problems_of(folder, arguments.expected, files_in(folder, arguments.name))
    try:
        commit = commit_of(arguments.repository)
    except OSError as error:
        problems.append(f"no commit for {arguments.repository}: {error}")
    # A failed check leaves no manifest behind, not even an earlier one.
    if problems:
        if manifest.exists():
            manifest.unlink()
        for problem in problems:
            print(f"FAIL handoff manifest {folder}: {problem}")
        return 1

    rows = []
    for path in sorted(set(arguments.expected)):
        full = folder / path
        rows.append((path, full.stat().st_size, sha256_of(full)))

    lines = [f"level {folder.resolve().name}", f"run {arguments.run}", f"commit {commit}", f"files {len(rows)}",
             "", "path bytes sha256"]
    lines += [f"{path} {size} {digest}" for path, size, digest in rows]
    scratch = manifest.with_name(manifest.name + ".new")
    scratch.write_text("\n".join(lines) + "\n")
    os.replace(scratch, manifest)
    total = sum(size for _, size, _ in rows)
    print(f"PASS handoff manifest {manifest}: {len(rows)} files, {total} bytes, run {arguments.run}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
