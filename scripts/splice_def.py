#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another."""

import argparse
import re
import sys


def net_entries(lines):
    """Yield (first line index, last line index, name) of each entry of NETS."""
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            return
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            yield start, index, name
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    with open(args.routed) as handle:
        routed_lines = handle.read().split("\n")
    routed = {}
    for start, end, name in net_entries(routed_lines):
        key = name.replace("\\", "")
        if key in {n.replace("\\", "") for n in wanted} and key not in routed:
            routed[key] = routed_lines[start:end + 1]
    missing = sorted(n for n in wanted if n.replace("\\", "") not in routed)
    if missing:
        sys.exit("splice def: %d nets have no entry in %s: %s" % (len(missing), args.routed, " ".join(missing[:5])))
    unrouted = sorted(name for name, entry in routed.items() if not any("ROUTED" in line for line in entry))
    if unrouted:
        sys.exit("splice def: %d nets are not routed in %s: %s" % (len(unrouted), args.routed, " ".join(unrouted[:5])))

    # Replace each wanted net's entry of the base
    with open(args.base) as handle:
        base_lines = handle.read().split("\n")
    out = []
    position = 0
    replaced = 0
    for start, end, name in net_entries(base_lines):
        key = name.replace("\\", "")
        if key in routed:
            out.extend(base_lines[position:start])
            out.extend(routed[key])
            position = end + 1
            replaced += 1
    out.extend(base_lines[position:])
    if replaced != len(routed):
        sys.exit("splice def: found %d of the %d nets in %s" % (replaced, len(routed), args.base))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("splice def: wiring of %d nets taken from %s" % (replaced, args.routed))


if __name__ == "__main__":
    main()
