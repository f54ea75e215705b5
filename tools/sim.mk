# Simulator commands

SIM := poppy
SIM_THREADS ?= 4

# Compile and run a bench in four states: top, file list, further arguments
sim_run = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
  --top $(1) -f $(2) $(3)

# Define a macro for the bench
sim_define = -D $(1)

# Gate netlists run with the kit's cell models and no timing
SIM_NETLIST_FLAGS := -nospecify
