#!/usr/bin/env python3
"""Check and collect the per-mode clock skew and insertion reports for the
hand-off.

The reports come from `make clock-reports`, which fails when a clock misses
its limit as well as when a report can't be written. The hand-off needs the
reports whatever their figures, so this script decides: each report must end
on its verdict line and hold every row of its table, with figures, for each
mode and corner that it covers; only then is it copied. A limit missed is
carried into the summary as the report states it. Before that, the sign-off
outputs that the reports read must come from the layout being handed off.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
CORNERS = ("slow", "fast")
FUNCTIONAL = ("func_full", "func_reduced")

# Report name: row pattern, rows that must appear, verdict line, what it holds
REPORTS = {
    "stack_trees": (
        rf"^(func_full|func_reduced)\s+(slow|fast)\s+(\d+)\s+{NUMBER} \(port \d+\)\s+{NUMBER} \(port \d+\)$",
        {(mode, corner) for mode in FUNCTIONAL for corner in CORNERS},
        r"^STACK SKEW (PASS|FAIL \(\d+ failures\))$",
        "each stack domain from the block's stack clock pin through the rate mux, both functional modes",
    ),
    "clk_core_func_full": (
        rf"^(slow|fast)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(pass|FAIL)$",
        {(corner,) for corner in CORNERS},
        r"^CLK CORE SKEW (PASS|FAIL \(\d+ failures\))$",
        "clk_core across both levels, func_full, judged",
    ),
    "clk_core_func_reduced": (
        rf"^(slow|fast)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(pass|FAIL)$",
        {(corner,) for corner in CORNERS},
        r"^CLK CORE SKEW (PASS|FAIL \(\d+ failures\))$",
        "clk_core across both levels, func_reduced, judged",
    ),
    "clk_core_levels": (
        rf"^(func_full|func_reduced)\s+(slow|fast)\s+\d+(?:\s+{NUMBER}){{5}}$",
        {(mode, corner) for mode in FUNCTIONAL for corner in CORNERS},
        r"^CLK CORE REPORT WRITTEN$",
        "clk_core by level and group, both functional modes",
    ),
    "clk_reg_levels": (
        rf"^(func_full|func_reduced)\s+(slow|fast)\s+\d+(?:\s+{NUMBER}){{5}}$",
        {(mode, corner) for mode in FUNCTIONAL for corner in CORNERS},
        r"^CLK REG REPORT WRITTEN$",
        "clk_reg, both functional modes",
    ),
    "clk_scan_scan_shift": (
        rf"^(slow|fast)\s+\d+(?:\s+{NUMBER}){{4}}$",
        {(corner,) for corner in CORNERS},
        r"^SCAN CLOCK REPORT (WRITTEN \(skew not judged\)|PASS|FAIL \(\d+ failures\))$",
        "clk_scan across every tree, scan_shift",
    ),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_matches(signoff, level, layout):
    """Return a fault when the sign-off folder did not read this layout."""
    report = os.path.join(signoff, "report.json")
    current = os.path.join(layout, level, "final.def")
    try:
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return f"{report} can't be read ({error}): run make signoff first"
    recorded = [digest for name, digest in inputs.items() if name.endswith(f"{level}/final.def")]
    if len(recorded) != 1:
        return f"{report} names {len(recorded)} layouts of {level}, not one"
    if not os.path.isfile(current):
        return f"{current} is missing: run make layout first"
    if recorded[0] != sha256(current):
        return f"{signoff} signed off another layout of {level} than {current}: run make signoff again"
    return None


def check_report(path, row_pattern, expected, verdict_pattern):
    """Return the verdict line and the faults of one report."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return None, [f"can't be read ({error})"]
    faults = []
    if not lines or not re.match(verdict_pattern, lines[-1]):
        faults.append(f"last line is not a verdict: {lines[-1] if lines else '(empty)'}")
    seen = set()
    for line in lines:
        match = re.match(row_pattern, line)
        if match:
            key = tuple(group for group in match.groups()[:len(next(iter(expected)))])
            seen.add(key)
            if path.endswith("stack_trees.txt") and int(match.group(3)) != 8:
                faults.append(f"row {line.split()[:2]} covers {match.group(3)} ports, not 8")
    for key in sorted(expected - seen):
        faults.append(f"no figures for {' '.join(key)}")
    return (lines[-1] if lines else None), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="layout folder of both levels")
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--port-signoff", required=True)
    parser.add_argument("--check-inputs", action="store_true",
                        help="only check that the sign-off outputs come from the layout")
    parser.add_argument("--reports", help="folder that make clock-reports wrote")
    parser.add_argument("--make-status", type=int, default=0)
    parser.add_argument("--out", help="hand-off folder of the reports")
    args = parser.parse_args()

    faults = [fault for fault in (signoff_matches(args.top_signoff, "mayfly_ssu", args.layout),
                                  signoff_matches(args.port_signoff, "ssu_port", args.layout)) if fault]
    if faults or args.check_inputs:
        for fault in faults:
            print(f"clock reports: {fault}")
        print("CLOCK REPORT INPUTS " + ("FAIL" if faults else "PASS"))
        return 1 if faults else 0

    if not args.reports or not args.out:
        parser.error("--reports and --out are needed to collect the reports")
    summary = []
    failures = 0
    for name, (row_pattern, expected, verdict_pattern, holds) in REPORTS.items():
        verdict, report_faults = check_report(os.path.join(args.reports, f"{name}.txt"), row_pattern,
                                              expected, verdict_pattern)
        failures += len(report_faults)
        state = "written" if not report_faults else "NOT WRITTEN"
        summary.append(f"{name:24} {state:12} {verdict or '-'}   ({holds})")
        for fault in report_faults:
            summary.append(f"{'':24} fault: {fault}")
    missed = [line for line in summary if " FAIL (" in line]
    if args.make_status != 0 and failures == 0 and not missed:
        failures += 1
        summary.append(f"make clock-reports ended with status {args.make_status} though every report "
                       f"is complete and none misses a limit")

    if failures == 0:
        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        os.makedirs(args.out)
        for name in REPORTS:
            shutil.copy(os.path.join(args.reports, f"{name}.txt"), os.path.join(args.out, f"{name}.txt"))
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write("Clock skew and insertion of each mode, from the routed levels linked flat\n")
            handle.write("\n".join(summary) + "\n")
            if missed:
                handle.write(f"{len(missed)} reports show a clock over its limit; the figures stand as "
                             f"measured.\n")
    print("\n".join(summary))
    if failures:
        print(f"CLOCK REPORTS NOT HANDED OFF ({failures} faults)")
        return 1
    print(f"CLOCK REPORTS HANDED OFF ({len(REPORTS)} reports, {len(missed)} over a limit) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
