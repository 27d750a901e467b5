#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPREAD_LIMIT = 0.8  # ns between the worst and the best internal stage
DEFAULT_TABLE = Path(__file__).resolve().parents[2] / "release/1.1/stages.txt"


def fail(message):
    print(f"FAIL stage_balance: {message}")
    sys.exit(1)


def expected_stages(table):
    try:
        with open(table) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split("#")[0].split()
        if fields and fields[0] == "stages":
            return [int(stage) for stage in fields[1:]]
    fail(f"no stages line in {table}")


def main():
    parser = argparse.ArgumentParser(description="Stage balance of the position pipeline from a stage report.")
    parser.add_argument("report", nargs="?", default="build/flow/reports/ihp-sg13g2/tbs/base/6_final_tbs.rpt")
    parser.add_argument("--table", default=str(DEFAULT_TABLE),
                        help="the release's stage table, whose stages line lists the stages that must have a figure")
    args = parser.parse_args()

    expected = expected_stages(args.table)
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))

    # Slack and register count of each stage
    stages = {}
    for line in lines:
        if not line.startswith("FIGURE stage_s"):
            continue
        match = re.fullmatch(r"FIGURE stage_s(\d+)_setup_wns_ns (\S+) \((\d+) registers\)", line)
        if not match:
            fail(f"unparsed line: {line}")
        stage, slack, registers = int(match.group(1)), match.group(2), int(match.group(3))
        try:
            stages[stage] = (float(slack), registers)
        except ValueError:
            stages[stage] = (None, registers)
    if not stages:
        fail(f"no stage figures in {args.report}")

    problems = []
    for stage in expected:
        if stage not in stages:
            problems.append(f"stage s{stage} has no figure in {args.report}")
        elif stages[stage][1] == 0:
            problems.append(f"stage s{stage} has no registers")
    for stage, (slack, registers) in sorted(stages.items()):
        if slack is None and registers:
            problems.append(f"stage s{stage} has no slack ({registers} registers)")

    # Endpoints in s0 are the input registers, timed from the ports, so the
    # internal stages start at s1.
    internal = {stage: slack for stage, (slack, _) in stages.items() if stage > 0 and slack is not None}
    if len(internal) < 2:
        problems.append(f"{len(internal)} internal stages in {args.report}")
    else:
        worst = min(internal.values())
        best = max(internal.values())
        spread = best - worst
        for stage in sorted(internal):
            print(f"FIGURE stage_s{stage}_setup_wns_ns {internal[stage]:.3f}")
        print(f"FIGURE stage_spread_ns {spread:.3f}")
        if spread > SPREAD_LIMIT:
            light = [f"s{stage} {slack:+.3f}" for stage, slack in sorted(internal.items())
                     if slack - worst > SPREAD_LIMIT]
            problems.append(f"spread {spread:.3f} ns against {SPREAD_LIMIT} ns (worst {worst:+.3f} ns); "
                            f"more than {SPREAD_LIMIT} ns above the worst: {', '.join(light)}")

    for problem in problems:
        print(f"FAIL stage_balance: {problem}")
    if problems:
        sys.exit(1)
    print("PASS stage_balance")


main()
