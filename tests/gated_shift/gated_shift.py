#!/usr/bin/env python3
"""Shift case of the own timer sessions on a small gated block"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION_SCRIPT = os.path.join(HERE, "gated_shift.tcl")
SHIFT_SDC = os.path.join(HERE, "shift.sdc")

# Two copies of a group of three scan flops under one tree, whose test clock
# mux takes a gated functional branch as the partition's rate mux does. In
# the gated netlist two flops of each copy take their clock through a gate on
# their load enable, as the wide registers do.
TOP = """module gated_shift (clk_scan, clk_func, test_mode, scan_en, func_request, load, data_in, scan_in,
  data_out, scan_out);
  input clk_scan, clk_func, test_mode, scan_en, func_request, scan_in;
  input [1:0] load;
  input [5:0] data_in;
  output [5:0] data_out;
  output scan_out;
  wire func_active_n, func_active, func_gated, test_mode_n, functional_n, scan_n, tree_clock;
  wire chain_middle, chain_end;

  DFFHQNx1_ASAP7_75t_L \\u_rate_mux.u_enable_sync.q_reg  (.CLK(clk_func), .D(func_request), .QN(func_active_n));
  INVx2_ASAP7_75t_L \\u_rate_mux.u_active_inv  (.A(func_active_n), .Y(func_active));
  ICGx1_ASAP7_75t_L \\u_rate_mux.u_gate_func.u_icg  (.CLK(clk_func), .ENA(func_active), .SE(scan_en),
    .GCLK(func_gated));
  INVx2_ASAP7_75t_L \\u_rate_mux.u_select_inv  (.A(test_mode), .Y(test_mode_n));
  NAND2x2_ASAP7_75t_L \\u_rate_mux.u_functional  (.A(func_gated), .B(test_mode_n), .Y(functional_n));
  NAND2x2_ASAP7_75t_L \\u_rate_mux.u_scan  (.A(clk_scan), .B(test_mode), .Y(scan_n));
  NAND2x2_ASAP7_75t_L \\u_rate_mux.u_output  (.A(functional_n), .B(scan_n), .Y(tree_clock));

  gated_block u_block0 (.clk(tree_clock), .scan_en(scan_en), .load(load[0]), .data_in(data_in[2:0]),
    .scan_in(scan_in), .data_out(data_out[2:0]), .scan_out(chain_middle));
  gated_block u_block1 (.clk(tree_clock), .scan_en(scan_en), .load(load[1]), .data_in(data_in[5:3]),
    .scan_in(chain_middle), .data_out(data_out[5:3]), .scan_out(chain_end));
  BUFx2_ASAP7_75t_L u_scan_out (.A(chain_end), .Y(scan_out));
endmodule
"""

BLOCK = """module gated_block (clk, scan_en, load, data_in, scan_in, data_out, scan_out);
  input clk, scan_en, load, scan_in;
  input [2:0] data_in;
  output [2:0] data_out;
  output scan_out;
  wire gated_clock;
  wire [2:0] q_n;
{gate}
  SDFHx1_ASAP7_75t_L \\data_q_reg[0]  (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_L \\data_q_reg[1]  (.CLK({clock}), .D(data_in[1]), .SE(scan_en), .SI(q_n[0]), .QN(q_n[1]));
  SDFHx1_ASAP7_75t_L \\data_q_reg[2]  (.CLK({clock}), .D(data_in[2]), .SE(scan_en), .SI(q_n[1]), .QN(q_n[2]));
  BUFx2_ASAP7_75t_L \\u_out[0]  (.A(q_n[0]), .Y(data_out[0]));
  BUFx2_ASAP7_75t_L \\u_out[1]  (.A(q_n[1]), .Y(data_out[1]));
  BUFx2_ASAP7_75t_L \\u_out[2]  (.A(q_n[2]), .Y(data_out[2]));
  BUFx2_ASAP7_75t_L u_scan_out (.A(q_n[2]), .Y(scan_out));
endmodule
"""

GATE = ("  ICGx1_ASAP7_75t_L \\g_group[0].u_gate.u_icg  (.CLK(clk), .ENA(load), .SE(scan_en), "
        ".GCLK(gated_clock));\n")


def write_netlist(path, gated):
    block = BLOCK.format(gate=GATE if gated else "", clock="gated_clock" if gated else "clk")
    with open(path, "w") as handle:
        handle.write("// Gated test block\n\n" + block + "\n" + TOP)


def run_session(args, name, netlist, sdc, shift_case):
    """Time one netlist in shift and return the exit status, log and report."""
    log = os.path.join(args.out, f"{name}.log")
    report = os.path.join(args.out, f"{name}.txt")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, NETLIST=netlist, MODE_SDC=sdc, REPORT=report, SHIFT_CASE=shift_case)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.timer, "-no_splash", "-exit", SESSION_SCRIPT], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("Shift case:", "Shift clocks:", "Error")):
            print(f"  {line}")
    return status, text, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    shift_case = os.environ.get("SHIFT_CASE", "")
    os.makedirs(args.out, exist_ok=True)
    plain = os.path.join(args.out, "plain.v")
    gated = os.path.join(args.out, "gated.v")
    write_netlist(plain, gated=False)
    write_netlist(gated, gated=True)

    # Drop the scan_en case from a copy of the constraints
    caseless = os.path.join(args.out, "no_shift_case.sdc")
    with open(SHIFT_SDC) as source, open(caseless, "w") as copy:
        copy.writelines(line for line in source if not re.match(r"set_case_analysis 1 \[get_ports scan_en\]", line))
    print(f"Netlists {plain} and {gated}, shift case {shift_case or 'flops'}")

    failures = 0
    print("Without load gates, case on the scan_en port")
    status, _, port_report = run_session(args, "plain_port", plain, SHIFT_SDC, "port")
    if status != 0:
        print(f"FAIL: the session exited with {status}, see {args.out}/plain_port.log")
        failures += 1

    print("Without load gates, shift case procedure")
    status, _, report = run_session(args, "plain", plain, SHIFT_SDC, shift_case)
    if status != 0:
        print(f"FAIL: the session exited with {status}, see {args.out}/plain.log")
        failures += 1
    elif not os.path.isfile(port_report) or not os.path.isfile(report):
        print("FAIL: a session wrote no report")
        failures += 1
    else:
        with open(port_report) as first, open(report) as second:
            same = first.read() == second.read()
        print(f"  reports {'the same' if same else 'DIFFER'}: {port_report} and {report}")
        if not same:
            print("FAIL: the procedure changes the timing of a netlist without load gates")
            failures += 1

    print("With load gates, shift case procedure")
    status, _, report = run_session(args, "gated", gated, SHIFT_SDC, shift_case)
    if status != 0 or not os.path.isfile(report):
        print(f"FAIL: the gated session exited with {status}, see {args.out}/gated.log")
        failures += 1

    print("With load gates, constraints without the shift case")
    status, text, _ = run_session(args, "no_shift_case", gated, caseless, shift_case)
    if status == 0 or "not shift constraints" not in text:
        print(f"FAIL: the session did not stop on constraints without the shift case (exit {status})")
        failures += 1
    else:
        print("  the session stopped, as it must")

    print(f"GATED SHIFT FAIL ({failures} failures)" if failures else "GATED SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
