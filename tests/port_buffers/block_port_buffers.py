"""Port buffers of a top whose ports run straight to a hardened block."""

import argparse
import hashlib
import json
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="top's routed DEF")
    parser.add_argument("--block", required=True, help="master name of the hardened block")
    parser.add_argument("--block-report", required=True, help="the block's sign-off report.json")
    parser.add_argument("--block-def", required=True, help="the block's routed DEF, as signed off")
    # Hold repair may size an input's port buffer down to the library's hold
    # buffer, which is a buffer all the same
    parser.add_argument("--buffer", action="append", default=["BUF*", "INV*", "HB*"],
                        help="master pattern that counts as a port buffer")
    parser.add_argument("--clock", action="append", default=[],
                        help="port pattern of a clock, which the tree buffers")
    return parser.parse_args()


def read_def(path):
    masters = {}
    nets = {}
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and line.split()[0] == word:
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            record += line
            if not line.rstrip().endswith(";"):
                continue
            fields = record.split()
            record = ""
            if fields[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
            else:
                head = " ".join(fields).split("+")[0]
                nets[fields[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return masters, nets


def matches(name, patterns):
    return any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)


def main():
    arguments = parse_arguments()
    print(f"port-buffers: reading {arguments.def_file}")
    masters, nets = read_def(arguments.def_file)
    if not masters or not nets:
        print("PORT BUFFERS FAIL: no components or nets read")
        return 1

    # Sort every port net by what it meets first
    buffered, to_block, bare = [], [], []
    for name, connections in nets.items():
        pins = [pin for instance, pin in connections if instance == "PIN"]
        cells = [masters.get(instance) for instance, pin in connections if instance != "PIN"]
        if not pins or not cells or matches(name, arguments.clock):
            continue
        if None in cells:
            print(f"PORT BUFFERS FAIL: net {name} names an unknown instance")
            return 1
        if any(matches(master, arguments.buffer) for master in cells):
            buffered.append(name)
        elif all(master == arguments.block for master in cells):
            to_block.append(name)
        else:
            bare.append(name)
    print(f"port-buffers: {len(buffered)} port nets meet a buffer, {len(to_block)} meet only "
          f"{arguments.block} pins, {len(bare)} meet other logic")

    # The block's own sign-off must have buffered its ports, on this layout
    with open(arguments.block_report) as stream:
        report = json.load(stream)
    items = report.get("checks", {}).get("electrical", {}).get("items", [])
    block_buffers = [item for item in items if item.get("name") == "port_buffers"]
    with open(arguments.block_def, "rb") as stream:
        block_sum = hashlib.sha256(stream.read()).hexdigest()
    signed_sum = dict(report.get("inputs", [])).get(arguments.block_def)
    block_ok = bool(block_buffers) and block_buffers[0].get("status") == "pass"
    same_layout = signed_sum == block_sum
    print(f"port-buffers: {arguments.block} sign-off {report.get('verdict')}, port_buffers "
          f"{block_buffers[0].get('status') if block_buffers else 'missing'}, "
          f"{'same' if same_layout else 'another'} layout")

    failed = False
    if bare:
        print(f"port-buffers: ports with no buffer: {', '.join(bare[:10])}")
        failed = True
    if to_block and not (block_ok and same_layout):
        print(f"port-buffers: {len(to_block)} ports rely on {arguments.block}'s own port buffers, "
              "which its sign-off of this layout does not show")
        failed = True
    print("PORT BUFFERS FAIL" if failed else "PORT BUFFERS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
