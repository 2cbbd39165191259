#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Job file and verdict of eqcheck's mutant proofs
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    resets = dict(item.split("=", 1) for item in args.reset)
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{args.reference}.boxes']",
        f"  - ['{args.netlist}', '{args.reference}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
        f"reset_cycles: {args.reset_cycles}",
        # Without it no clock ticks while the reset is held, and a reset that
        # passes a synchronizer sets nothing
        "settle_on: each_clock",
    ]
    lines += [f"{item.split('=', 1)[0]}: {item.split('=', 1)[1]}" for item in args.option]
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------


def verdict(args):
    name = f"mutant {args.name}"
    report = None
    report_path = Path(args.report)
    if report_path.is_file():
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError:
            report = None

    if args.exit_code == 124:
        print(f"{name}: FAIL, time-out after {args.wall} s")
        return 1
    if report is None:
        print(f"{name}: FAIL, exit {args.exit_code} and no report; see {args.log}")
        return 1

    state = report.get("verdict", "NONE")
    seconds = report.get("resources", {}).get("wall_s") or 0.0
    comparison = report.get("comparison", {})
    points = comparison.get("compare_points_compared", 0)
    open_points = sum(design.get("compare_points", {}).get("open", 0) for design in report.get("designs", []))
    differences = comparison.get("differences", [])

    if args.expect == "equivalent":
        if args.exit_code == 0 and state == "EQUIVALENT" and points > 0 and open_points == 0:
            print(f"{name}: PASS, equivalent from reset, {points} points proved in {seconds:.1f} s")
            return 0
    elif args.exit_code == 1 and state == "NOT-EQUIVALENT" and differences:
        first = differences[0]
        if first.get("witness_complete"):
            print(f"{name}: PASS, refuted as expected at {first.get('golden')} in frame {first.get('frames')}, "
                  f"{seconds:.1f} s")
            return 0

    why = report.get("why") or ""
    print(f"{name}: FAIL, expected {args.expect}, got {state} (exit {args.exit_code}), "
          f"{len(differences)} differences, {open_points} open points, {seconds:.1f} s{'; ' + why if why else ''}")
    return 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Mutant proof helper")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--reset", action="append", default=[])
    job.add_argument("--reset-cycles", type=int, default=2)
    job.add_argument("--option", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=300)
    job.add_argument("output")

    result = commands.add_parser("verdict")
    result.add_argument("--name", required=True)
    result.add_argument("--expect", choices=["equivalent", "refuted"], required=True)
    result.add_argument("--report", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--exit-code", type=int, required=True)
    result.add_argument("--wall", default="0")

    args = parser.parse_args()
    if args.command == "job":
        if not args.reset:
            sys.exit("mutant proof: a job needs a reset")
        write_job(args)
    else:
        sys.exit(verdict(args))


if __name__ == "__main__":
    main()
