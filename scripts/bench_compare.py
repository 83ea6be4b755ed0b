#!/usr/bin/env python3
"""Check that a level's testbench settings match the ECO level's, except where a tile is tested in place."""

import argparse
import json
import sys

import report_lines


class DescriptionError(Exception):
    pass


def load(path, section, kind):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise DescriptionError(f"{path}: {error}")
    if not isinstance(design, dict) or section not in design:
        raise DescriptionError(f"{path}: no {section} section")
    if not isinstance(design[section], kind) or not design[section]:
        raise DescriptionError(f"{path}: the {section} section is empty or not a {kind.__name__}")
    return design[section]


def text(value):
    return json.dumps(value, sort_keys=True)


def list_differences(key, reference, candidate):
    """One line for each entry only one side has, or one line for a changed order."""
    if not isinstance(reference, list) or not isinstance(candidate, list):
        return [f"bench.{key}: reference {text(reference)}, candidate {text(candidate)}"]
    before = [text(entry) for entry in reference]
    after = [text(entry) for entry in candidate]
    lines = []
    for entry in before:
        if before.count(entry) > after.count(entry):
            lines.append(f"bench.{key}: reference has {entry}, candidate does not")
    for entry in after:
        if after.count(entry) > before.count(entry):
            lines.append(f"bench.{key}: candidate has {entry}, reference does not")
    if not lines:
        lines.append(f"bench.{key}: order differs, reference {text(reference)}, candidate {text(candidate)}")
    return sorted(set(lines), key=lines.index)


def leading_files(files, reference_files, context):
    """The files that the candidate lists ahead of the testbench's own."""
    if context is None:
        return []
    own = len(files) - len(reference_files)
    if own >= 0 and files[own:] == reference_files:
        return files[:own]
    lead = []
    for name in files:
        if name not in context:
            break
        lead.append(name)
    return lead


def compare(reference, candidate, context):
    differences = []

    lead = []
    if isinstance(candidate.get("files"), list) and isinstance(reference.get("files"), list):
        lead = leading_files(candidate["files"], reference["files"], context)
        for name in dict.fromkeys(lead):
            if name not in context:
                differences.append(f"bench.files: {name} leads the list but is not in the context's files")
            elif lead.count(name) > 1:
                differences.append(f"bench.files: context file {name} is listed {lead.count(name)} times")
        candidate = dict(candidate, files=candidate["files"][len(lead):])

    # Placement of a tile testbench
    if context is not None and "instance" not in reference:
        instance = candidate.get("instance")
        if instance is not None and (not isinstance(instance, str) or not instance.strip()):
            differences.append(f"bench.instance: {text(instance)} is not a DUT path")
        if (instance is None) != (not lead):
            differences.append("bench.instance: a tile testbench needs both the instance and the levels' files above it, "
                               f"candidate has instance {text(instance)} and {len(lead)} context files")
        candidate = {key: value for key, value in candidate.items() if key != "instance"}

    # Every other key exactly as the reference
    for key in reference:
        if key not in candidate:
            differences.append(f"bench.{key}: reference {text(reference[key])}, candidate has no such key")
        elif text(reference[key]) != text(candidate[key]):
            differences += list_differences(key, reference[key], candidate[key])
    for key in candidate:
        if key not in reference:
            differences.append(f"bench.{key}: reference has no such key, candidate {text(candidate[key])}")

    # Files of the upper levels out of place
    if context is not None and isinstance(candidate.get("files"), list):
        for name in candidate["files"]:
            if name in context and name not in reference.get("files", []):
                differences.append(f"bench.files: context file {name} stands after the testbench's own files")

    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="design description of the ECO level")
    parser.add_argument("--candidate", required=True, help="design description to check")
    parser.add_argument("--context", help="design description of the top, for a tile tested in place")
    parser.add_argument("--report", help="a file that gets the same lines")
    args = parser.parse_args()
    return report_lines.run(measure, args, args.report)


def measure(args, say):
    try:
        reference = load(args.reference, "bench", dict)
        candidate = load(args.candidate, "bench", dict)
        context = load(args.context, "files", list) if args.context else None
    except DescriptionError as error:
        say(f"cannot compare: {error}")
        say("bench_compare: FAIL")
        return 1

    differences = compare(reference, candidate, context)
    for line in differences:
        say(line)
    say(f"{len(reference)} keys compared, {len(differences)} differences")
    verdict = "FAIL" if differences else "PASS"
    say(f"bench_compare: {verdict}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
