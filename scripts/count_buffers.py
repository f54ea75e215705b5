#!/usr/bin/env python3
"""Hold and repair buffer count, and SLVT share, of a layout"""

import argparse
import re
import sys

from check_floorplan import read_settings

# Classes by the instance names that the layout's repair gives
CLASSES = {
    "hold": re.compile(r"hold\d+$"),
    "repair": re.compile(r"(rebuffer|max_length|load_slew)\d+$"),
}

# Physical cells, which the SLVT share leaves out, by master
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
# SLVT cells are at most 32% of each level's instances (plan, Floorplan),
# counted here over the logic cells of the routed layout
SLVT_LIMIT = 0.32


def count_instances(def_file):
    """Count the components of a DEF by class, all of them, the logic cells
    (neither fill nor tap) and the SLVT logic cells."""
    counts = {name: 0 for name in CLASSES}
    total = 0
    logic = 0
    slvt = 0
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
            if not PHYSICAL.match(match.group(2)):
                logic += 1
                if SLVT.search(match.group(2)):
                    slvt += 1
            for name, pattern in CLASSES.items():
                if pattern.match(match.group(1)):
                    counts[name] += 1
    if not inside:
        raise SystemExit(f"buffer count: {def_file} has no COMPONENTS section")
    if logic == 0:
        raise SystemExit(f"buffer count: {def_file} has no logic cells")
    return counts, total, logic, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--hold-limit", type=int, help="overrides the settings' limit")
    parser.add_argument("--repair-limit", type=int, help="overrides the settings' limit")
    parser.add_argument("--slvt-limit", type=float, help=f"a share, in place of {SLVT_LIMIT}")
    args = parser.parse_args()

    # Read the limits
    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    limits = {
        "hold": args.hold_limit if args.hold_limit is not None else settings.get("hold_buffer_limit"),
        "repair": args.repair_limit if args.repair_limit is not None else settings.get("repair_buffer_limit"),
    }

    slvt_limit = args.slvt_limit if args.slvt_limit is not None else SLVT_LIMIT

    # Count and judge
    print(f"buffer count: {args.level}, {args.def_file}")
    counts, total, logic, slvt = count_instances(args.def_file)
    print(f"  {total} components, {logic} logic cells (neither fill nor tap)")
    failed = False
    for name, count in counts.items():
        limit = limits[name]
        if limit is None:
            print(f"REPORT {name} buffers: {count} (no limit)")
            continue
        passed = count <= int(limit)
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name} buffers: {count} against at most {int(limit)}")
    share = slvt / logic
    passed = share <= float(slvt_limit)
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {100 * share:.2f}% ({slvt} of {logic} logic cells)"
          f" against at most {100 * float(slvt_limit):.0f}%")
    print("BUFFER COUNT FAIL" if failed else "BUFFER COUNT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
