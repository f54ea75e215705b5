#!/usr/bin/env python3
"""Design file of the patched sources, with paths from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file inside the patched copy")
    parser.add_argument("--prefix", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every source that the copy holds into the copy
    moved = 0

    def place(path):
        nonlocal moved
        copied = os.path.join(args.prefix, path)
        if os.path.isfile(copied):
            moved += 1
            return copied
        if not os.path.exists(path):
            raise SystemExit("eco design: %s is in neither the copy nor the project" % path)
        return path

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    design["model"] = place(design["model"])
    for macro in design["macros"]:
        macro["model"] = place(macro["model"])
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco design: %d sources point into %s" % (moved, args.prefix))


if __name__ == "__main__":
    main()
