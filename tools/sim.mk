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

# Gate netlists with SDF delays. Wires to a partition's output pins take
# their INTERCONNECT delays too. Timing checks are written to a file and
# leave the flops alone, so that a violation at a synchronizer does not turn
# into an unknown. Time runs in steps of 10 fs: at 1 ps each delay of the SDF
# was rounded to a whole picosecond, and the rounding of some 15 delays on a
# clock path moved a 625 ps phase by 1 to 2 ps, more than the rate switch
# check's tolerance of 0.5 ps.
SIM_TIMED_FLAGS := -sdf_port_wires +no_notifier --timescale-override 1ns/10fs

# Annotate one scope: SDF column (min or max), scope, file
sim_sdf = -sdf $(1):$(2)=$(3)

# Write every timing check violation to a file
sim_timing_report = -tchk_report $(1)
