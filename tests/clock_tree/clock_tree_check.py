#!/usr/bin/env python3
"""Skew and insertion of a partition's clock trees"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def parse_latency(text):
    """Return {clock: {edge: (min, max)}} of network latency from the report."""
    result = {}
    clock = None
    edge = None
    values = {}
    for line in text.splitlines():
        match = re.match(r"Clock (\S+)$", line)
        if match:
            clock = match.group(1)
            result[clock] = {}
            continue
        match = re.match(r"(rise|fall) -> (rise|fall)$", line)
        if match:
            edge = match.group(1)
            values = {}
            continue
        # The maximum stands in the second column, the minimum in the first
        match = re.match(r"\s{8,}([-\d.]+) network latency", line)
        if match and clock and edge:
            values["max"] = float(match.group(1))
            continue
        match = re.match(r"\s{1,7}([-\d.]+)\s+network latency", line)
        if match and clock and edge:
            values["min"] = float(match.group(1))
            continue
        if line.strip().endswith("skew") and clock and edge:
            if "min" not in values or "max" not in values:
                raise ValueError(f"clock {clock} {edge}: no network latency read")
            result[clock][edge] = (values["min"], values["max"])
    return result


def run_corner(args, mode, master, corner):
    env = dict(os.environ, CORNER_TAG=CORNERS[corner], NETLIST=args.netlist, LEVEL=args.level,
               MODE_SDC=os.path.join(args.sdc_dir, f"{mode}.sdc"), SPEF=args.spef,
               STACK_CLOCK_PORT=master, STACK_MUX_PIN=args.stack_mux_pin)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_latency.tcl")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    completed = subprocess.run([args.timer, "-no_splash", "-exit", script], env=env,
                               capture_output=True, text=True, timeout=900)
    with open(log, "w") as handle:
        handle.write(completed.stdout + completed.stderr)
    if completed.returncode != 0:
        raise RuntimeError(f"{mode} {corner}: the timer exited with {completed.returncode}, see {log}")
    return parse_latency(completed.stdout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="ssu_port")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--stack-mux-pin", required=True)
    parser.add_argument("--skew-limit", type=float, default=80.0)
    parser.add_argument("--insertion-limit", type=float, default=350.0)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.spef, args.sdc_dir):
        if not os.path.exists(path):
            print(f"missing input {path}")
            print("CLOCK TREE FAIL")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # Time each rate in its own mode at every corner
    jobs = {}
    modes = {"func_full": "clk_stk_full", "func_reduced": "clk_stk_red"}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for mode, master in modes.items():
            for corner in CORNERS:
                print(f"timing {mode} at the {corner} corner")
                jobs[(mode, corner)] = pool.submit(run_corner, args, mode, master, corner)
    failures = 0
    rows = []
    for (mode, corner), job in jobs.items():
        try:
            latency = job.result()
        except (RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        for clock in ("stack_tree", "clk_core"):
            if clock not in latency or set(latency[clock]) != {"rise", "fall"}:
                print(f"FAIL {mode} {corner}: no latency of {clock} in the report")
                failures += 1
                continue
            for edge, (low, high) in latency[clock].items():
                skew = high - low
                judged = clock == "stack_tree"
                ok = not judged or (skew <= args.skew_limit and high <= args.insertion_limit)
                failures += 0 if ok else 1
                rows.append((mode, corner, clock, edge, low, high, skew,
                             ("pass" if ok else "FAIL") if judged else "reported"))
    print(f"{'Mode':13} {'Corner':8} {'Tree':11} {'Edge':5} {'Min ps':>7} {'Max ps':>7} {'Skew ps':>8}  Result")
    for mode, corner, clock, edge, low, high, skew, result in rows:
        print(f"{mode:13} {corner:8} {clock:11} {edge:5} {low:7.1f} {high:7.1f} {skew:8.1f}  {result}")
    print(f"Limits: stack tree skew {args.skew_limit:.0f} ps, insertion from the stack pin with the "
          f"muxes {args.insertion_limit:.0f} ps. clk_core is reported only; its limits hold across "
          "both levels.")
    print("CLOCK TREE PASS" if failures == 0 else f"CLOCK TREE FAIL ({failures} failures)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
