#!/usr/bin/env python3
"""Hold and repair buffer count of a layout"""

import argparse
import re
import sys

from check_floorplan import read_settings

# Classes by the instance names that the layout's repair gives
CLASSES = {
    "hold": re.compile(r"hold\d+$"),
    "repair": re.compile(r"(rebuffer|max_length|load_slew)\d+$"),
}


def count_instances(def_file):
    """Count the components of a DEF by class, and all of them."""
    counts = {name: 0 for name in CLASSES}
    total = 0
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            total += 1
            for name, pattern in CLASSES.items():
                if pattern.match(match.group(1)):
                    counts[name] += 1
    if not inside:
        raise SystemExit(f"buffer count: {def_file} has no COMPONENTS section")
    return counts, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--hold-limit", type=int, help="overrides the settings' limit")
    parser.add_argument("--repair-limit", type=int, help="overrides the settings' limit")
    args = parser.parse_args()

    # Read the limits
    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    limits = {
        "hold": args.hold_limit if args.hold_limit is not None else settings.get("hold_buffer_limit"),
        "repair": args.repair_limit if args.repair_limit is not None else settings.get("repair_buffer_limit"),
    }

    # Count and judge
    print(f"buffer count: {args.level}, {args.def_file}")
    counts, total = count_instances(args.def_file)
    print(f"  {total} components")
    failed = False
    for name, count in counts.items():
        limit = limits[name]
        if limit is None:
            print(f"REPORT {name} buffers: {count} (no limit)")
            continue
        passed = count <= int(limit)
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name} buffers: {count} against at most {int(limit)}")
    print("BUFFER COUNT FAIL" if failed else "BUFFER COUNT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
