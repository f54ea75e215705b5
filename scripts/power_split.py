"""Sign-off power by instance class"""
import argparse
import collections
import re

# The flow's names for the clock tree, the scan clock branches and the clock
# muxes and gates of the RTL; clock gates from synthesis go by their cell
CLOCK = re.compile(r"^(clkbuf_|clkload|clock_eco_|scan_delay_(u_port\d+|register)_|clk_stk_\w+_buffer\d+$|"
                   r"u_rate_mux\.u_(stack_clock_mux|gate_full|gate_red)\.|u_core_clock_mux\.|u_reg_clock_mux\.)")
HOLD = re.compile(r"^(hold\d+$|scan_delay_)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLASSES = ("clock network", "registers", "hold and delay buffers", "other logic", "SRAMs",
           "fill, taps and ties", "partitions")


def instance_class(name, cell):
    if cell.startswith(("FILLER", "TAPCELL", "TIE")):
        return "fill, taps and ties"
    if cell == "ssu_port":
        return "partitions"
    if cell.startswith("fake"):
        return "SRAMs"
    if CLOCK.match(name) or cell.startswith("ICG"):
        return "clock network"
    if HOLD.match(name):
        return "hold and delay buffers"
    if REGISTER.match(cell):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="the sign-off's power/instances.tsv")
    args = parser.parse_args()

    # Add up each class's power, in mW
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with open(args.table) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            entry = totals[instance_class(name, cell)]
            entry[0] += 1
            entry[1] += (float(internal) + float(switching)) * 1e3
            entry[2] += float(leakage) * 1e3

    # Report them with their sum
    print(f"{'Class':24s} {'Cells':>7s} {'Dynamic mW':>11s} {'Leakage mW':>11s} {'Total mW':>9s}")
    for kind in CLASSES:
        if kind in totals:
            count, dynamic, leakage = totals[kind]
            print(f"{kind:24s} {count:7d} {dynamic:11.3f} {leakage:11.4f} {dynamic + leakage:9.3f}")
    count = sum(entry[0] for entry in totals.values())
    dynamic = sum(entry[1] for entry in totals.values())
    leakage = sum(entry[2] for entry in totals.values())
    print(f"{'All':24s} {count:7d} {dynamic:11.3f} {leakage:11.4f} {dynamic + leakage:9.3f}")


if __name__ == "__main__":
    main()
