include = "signoff/ssu_port.limits.toml"
design = "designs/ssu_port.json"

# Build folders, which make passes by -D when it builds elsewhere
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/ssu_port/synth.v"
def = "$layout_dir/ssu_port/final.def"
gds = "$layout_dir/ssu_port/final.gds"

# Port budgets
# The core-side pins meet the top's dispatch and merge registers up to about
# 400 um away. Their clock-to-output and a buffered wire of that length take
# about 350 ps at the slow corner, so the top gets 500 ps of the core cycle
# and the partition 470 ps after setup uncertainty. The stack pins are the
# top's own stack pins.
[[timing.port]]
name = ["core_*", "drain_*", "flush_*", "rate_*"]
modes = ["func_full", "func_reduced"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = ["stk_*"]
modes = ["func_full"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
against = "pin"

[[timing.port]]
name = ["stk_*"]
modes = ["func_reduced"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 0.915]
against = "pin"

# Outside shift each scan output carries the state of its chain's last flop,
# the core chain's on the core side and the stack chain's on the stack side
[[timing.port]]
name = ["scan_out[0]"]
modes = ["func_full", "func_reduced"]
output_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = ["scan_out[1]"]
modes = ["func_full"]
output_ns = [0.0, 0.690]
against = "pin"

[[timing.port]]
name = ["scan_out[1]"]
modes = ["func_reduced"]
output_ns = [0.0, 0.915]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func_full"
sdc = ["constraints/ssu_port/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc = ["constraints/ssu_port/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ssu_port/scan_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched at layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_stk_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.held_n", "u_stack_reset_sync.meta", "u_stack_reset_sync.held_n",
      "u_rate_mux.u_full_enable_sync.meta", "u_rate_mux.u_full_enable_sync.q",
      "u_rate_mux.u_reduced_enable_sync.meta", "u_rate_mux.u_reduced_enable_sync.q"]
modes = ["func_full", "func_reduced"]
reason = "raw resets from outside pins, asserted at any time. Each clears only its own side's reset synchronizer, and the stack reset also the rate mux's branch enable synchronizers, which run on that stack's own clocks. The other side sees either reset only through the synchronizer of the released reset."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_stk_n"]
to = ["u_egress.out_valid_q", "u_egress.second_valid_q", "u_egress.out_data_q", "u_egress.out_last_q",
      "u_*_fifo.popped_q", "u_*_fifo.read_address_q", "u_*_fifo.read_gray_q", "u_*_fifo.read_index_q",
      "u_stack.command_*", "u_stack.data_*", "u_stack.beat_q", "u_stack.half_q", "u_stack.strobe_q",
      "u_stack.outstanding_q", "u_stack.stale_q", "u_stack.owed_q", "u_stack.real_q", "u_stack.response_valid_q"]
modes = ["func_full", "func_reduced"]
reason = "each raw reset also gates the ready and valid inputs of its side's handshakes at the pins, so that a register takes no transfer that the pins did not show while test mode holds the synchronizers released. In these modes the same pin clears its side's reset synchronizer at once and releases it on the second edge after it rises, so each of these registers is held in reset whenever the pin changes, or holds a word that no valid register passes on"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_stk_n"]
modes = ["scan_shift"]
reason = "the tester holds every reset released while it shifts"

# FIFO pointers and words
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.write_gray_q", "u_*_fifo.read_gray_q"]
reason = "Gray pointers of the asynchronous FIFOs, one bit changing at each step. A reset moves a pointer back in one jump, and the receiving side is reset by its view of the same reset before it uses the synchronized copy."

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.storage*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

# Handshakes between the core and stack sides
[[crossing]]
scheme = "synchroniser"
from = ["rate_toggle_q", "rate_target_q", "u_stack.taken_q", "u_stack.busy_q", "u_stack.rate_q", "u_stack.clean_q"]
gated_by = ["u_core_up_sync.q"]
reason = "rate request toggle and wanted rate, and the stack side's taken toggle, rate, busy and clean status, each a level held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_stack_reset_sync.held_n"]
to = ["u_stack_alive_sync.meta"]
reason = "the stack side's released reset, which tells the core side that the stack side runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.held_n"]
to = ["u_core_up_sync.meta"]
reason = "the core side's released reset, which tells the stack side that the core side runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_up_sync.q"]
gated_by = ["u_stack.clean_q"]
reason = "the stack side's view of the core reset, which qualifies its clean report on the way back"

# Rate mux
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.u_full_enable_sync.q", "u_rate_mux.u_reduced_enable_sync.q", "u_stack.select_q"]
gated_by = ["u_stack.select_q"]
reason = "branch enables of the glitch-free rate mux, each synchronized into its own source clock behind the select"

# Partition bench, which checks drain_busy, flush_abort, the error responses
# and reset pulses in test mode at the partition's own pins
[[extra_bench]]
top = "ssu_port_tb"
files = ["tb/port/ssu_port_tb.sv"]
plusargs = ["+test=drain", "+test=stack_reset,reset_release", "+test=flush_abort", "+test=capture_pulses"]

# Area and power of release 1.4 (design plan, Area and power of release 1.4)
[[goal]]
figure = "power_mw"
max = 10.0

[[goal]]
figure = "cell_area_um2"
max = 5000
