#!/usr/bin/env python3
# Broken copies of the port's stack side

import argparse
import sys

RESET = """    if (!rst_n) begin
      data_last_q <= 1'b0;
    end else if (data_load) begin
"""

REGISTER = "  always_ff @(posedge clk) begin\n" + RESET

BREAKS = {
    # Write last flag behind a clock gate that opens on its load alone
    "last-gate": """  logic last_clock;

  ssu_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (1'b0),
    .gclk        (last_clock)
  );

  always_ff @(posedge last_clock) begin
""" + RESET,
    # Write last flag without its reset
    "last-reset": "  always_ff @(posedge clk) begin\n    if (data_load) begin\n",
}

parser = argparse.ArgumentParser(description="Write a broken copy of ssu_port_stack.sv")
parser.add_argument("name", choices=sorted(BREAKS))
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()
count = text.count(REGISTER)
if count != 1:
    sys.exit(f"xprop: data_last_q's register found {count} times in {args.source}, expected once")
with open(args.copy, "w") as file:
    file.write(text.replace(REGISTER, BREAKS[args.name]))
print(f"xprop: {args.copy} is {args.source} with {args.name}")
