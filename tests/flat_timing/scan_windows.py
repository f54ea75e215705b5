#!/usr/bin/env python3
"""Scan shift hold windows between each partition's stack and core trees

Reports, for every partition copy at the slow and fast corners, the worst
shift hold slack from its stack trees to its core tree and back, timed flat.
Their sum is the window that the top's scan clock branches must keep the two
partition pins' arrivals in, whatever its balance, and half their difference
how far later the stack trees should be clocked to centre it. The figures are
reported, not judged; make flat-timing judges the slack. A copy or direction
without a path fails the report.
"""

import argparse
import os
import re
import sys

from flat_timing_check import CORNERS, add_level_arguments, missing_inputs, run_sessions

WINDOW_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_windows.tcl")
DIRECTIONS = ("stack_to_core", "core_to_stack")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    add_level_arguments(parser)
    parser.add_argument("--ports", type=int, default=8)
    args = parser.parse_args()

    missing = missing_inputs(args, ["scan_shift"], list(CORNERS))
    for path in missing:
        print(f"missing input {path}")
    if missing:
        print("SCAN WINDOWS FAIL")
        return 1
    os.makedirs(args.out, exist_ok=True)
    sessions = [("scan_shift", corner) for corner in CORNERS]
    results = run_sessions(args, sessions, clock_script=WINDOW_SCRIPT)

    failures = 0
    print(f"{'Corner':7} {'Copy':8} {'Stack to core ps':>17} {'Core to stack ps':>17} {'Window ps':>10} "
          f"{'Centre ps':>10}")
    for corner in CORNERS:
        result = results[("scan_shift", corner)]
        if isinstance(result, Exception):
            print(f"FAIL {corner}: {result}")
            failures += 1
            continue
        text = result[0]
        found = {}
        for copy, direction, slack in re.findall(r"^Window (\S+) (\S+) (\S+) ", text, re.M):
            found[(copy, direction)] = float(slack)
        for port in range(args.ports):
            copy = f"u_port{port}"
            if any((copy, direction) not in found for direction in DIRECTIONS):
                print(f"FAIL {corner} {copy}: no hold path in one direction")
                failures += 1
                continue
            stack_to_core, core_to_stack = (found[(copy, direction)] for direction in DIRECTIONS)
            print(f"{corner:7} {copy:8} {stack_to_core:17.1f} {core_to_stack:17.1f} "
                  f"{stack_to_core + core_to_stack:10.1f} {(core_to_stack - stack_to_core) / 2:10.1f}")
    print("Centre: how much later, in ps, the stack trees would have to be clocked for both directions to "
          "keep the same slack, before the derates, which take about a tenth of it from the window.")
    print("SCAN WINDOWS FAIL" if failures else "SCAN WINDOWS REPORTED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
