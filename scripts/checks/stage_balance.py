#!/usr/bin/env python3
import argparse
import re
import sys

SPREAD_LIMIT = 0.8  # ns between the worst and the best internal stage


def fail(message):
    print(f"FAIL stage_balance: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Stage balance of the position pipeline from a stage report.")
    parser.add_argument("report", nargs="?", default="build/flow/reports/ihp-sg13g2/tbs/base/6_final_tbs.rpt")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))

    # Endpoints in s0 are the input registers, timed from the ports, so the
    # internal stages start at s1.
    stages = {}
    for line in lines:
        if not line.startswith("FIGURE stage_s"):
            continue
        match = re.fullmatch(r"FIGURE stage_s(\d+)_setup_wns_ns (\S+) \((\d+) registers\)", line)
        if not match:
            fail(f"unparsed line: {line}")
        stage, slack = int(match.group(1)), match.group(2)
        try:
            stages[stage] = float(slack)
        except ValueError:
            fail(f"stage s{stage} has no slack ({slack})")
    internal = {stage: slack for stage, slack in stages.items() if stage > 0}
    if len(internal) < 2:
        fail(f"{len(internal)} internal stages in {args.report}")

    worst = min(internal.values())
    best = max(internal.values())
    spread = best - worst
    for stage in sorted(internal):
        print(f"FIGURE stage_s{stage}_setup_wns_ns {internal[stage]:.3f}")
    print(f"FIGURE stage_spread_ns {spread:.3f}")
    if spread > SPREAD_LIMIT:
        light = [f"s{stage} {slack:+.3f}" for stage, slack in sorted(internal.items()) if slack - worst > SPREAD_LIMIT]
        fail(f"spread {spread:.3f} ns against {SPREAD_LIMIT} ns (worst {worst:+.3f} ns); "
             f"more than {SPREAD_LIMIT} ns above the worst: {', '.join(light)}")
    print("PASS stage_balance")


main()
