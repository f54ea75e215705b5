# Mayfly-SSU top level, shift budgets of the fabric and register ports for
# the routed ECO

# Read after constraints/mayfly_ssu/flow.sdc in the same session. In shift the
# fabric and register ports are timed against the scan clock's mean arrival
# (constraints/mayfly_ssu/scan_shift.sdc), while the flow's constraints give
# them the core and register clocks' means, so the layout's repairs did not
# see their shift hold: seven fabric inputs missed it by 0.4 ps at FF
# (top-signoff-2). The same budgets in the flow's constraints had the clock
# tree stage's hold repair add about 1,200 more buffers (5,187 against 4,026
# on one partition view), at a margin far above what shift needs, in the
# strip where detailed routing has the least room (top-route-4). So only the
# ECO takes them, with a margin of its own (ECO_EXTRA_HOLD_MARGIN in flow/layout.mk).
#
# Only the hold budgets are given. Shift setup has 4 ns to spare, and a max
# budget of 4 ns at the outputs met the flow's bound of one core period on
# the raw core reset, which reaches fab_rsp_valid through gates: 3,406 ps
# short, a path that the ECO's second setup repair then chased.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_scan]
set shift_inputs [get_ports -filter "direction == input" {fab_* reg_*}]
set shift_outputs [get_ports -filter "direction == output" {fab_* reg_*}]
set_input_delay {*}$shift_clock -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift_clock -min 0 -add_delay $shift_outputs
