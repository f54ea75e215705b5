#!/usr/bin/env python3
"""Write runs/signoff.csv from the main figures of whole sign-off runs."""

import argparse
import csv
import json
import sys

FIGURES = [
    "bench_requests_per_kcycle", "bench_requests_per_kcycle_reduced", "cell_area_um2", "core_area_um2",
    "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
    "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole run")
    parser.add_argument("--out", default="runs/signoff.csv")
    args = parser.parse_args()

    rows = []
    for path in args.reports:
        with open(path) as stream:
            report = json.load(stream)
        if report.get("not_run"):
            sys.exit(f"record_figures: {path} is not a whole run (not run: {', '.join(report['not_run'])})")
        missing = [name for name in FIGURES if name not in report["figures"]]
        if missing:
            sys.exit(f"record_figures: {path} lacks {', '.join(missing)}")
        for name in FIGURES:
            rows.append((report["name"], name, f"{report['figures'][name]:.6g}"))
        print(f"record_figures: {report['name']}, {report['verdict']}, {len(FIGURES)} figures")

    rows.sort()
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record_figures: wrote {args.out}")


if __name__ == "__main__":
    main()
