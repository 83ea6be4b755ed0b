#!/usr/bin/env python3
"""Write the job file of an equivalence run between a reference and a netlist."""

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--reset", action="append", default=[],
                        help="PORT=VALUE: compare with free registers, both sides from this reset on")
    parser.add_argument("--reset-cycles", default="16")
    args = parser.parse_args()

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: reset" if args.reset else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    # Against another RTL, whose registers differ by design, nothing is
    # paired: both sides start from the reset and only the ports count.
    if args.reset:
        resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.reset))
        lines += ["registers: free", f"reset: {{{resets}}}", f"reset_cycles: {args.reset_cycles}"]
    # several clocks: the pulse guard is off, and crossings are signed off elsewhere
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
