# Sign-off settings of the top and of its ECO
include = "signoff/mayfly_ssu.limits.toml"
# The top is read flat with its eight partitions: give every tool four times its time
patience = 4
# Static drop is fed at the bump array: each rail's bumps stand 50 um apart,
# the two rails 25 um apart in y, and each bump's 16 um pad takes the M9
# straps of its rail that lie under it. The points are written by the top's
# drop stage (make power-drop-top), which checks that these lines match them.
power.sources.VDD = [["M9", 15.480, 8.000], ["M9", 10.080, 8.000], ["M9", 4.680, 8.000], ["M9", 64.080, 8.000], ["M9", 58.680, 8.000], ["M9", 53.280, 8.000], ["M9", 112.680, 8.000], ["M9", 107.280, 8.000], ["M9", 166.680, 8.000], ["M9", 161.280, 8.000], ["M9", 155.880, 8.000], ["M9", 215.280, 8.000], ["M9", 209.880, 8.000], ["M9", 204.480, 8.000], ["M9", 263.880, 8.000], ["M9", 258.480, 8.000], ["M9", 253.080, 8.000], ["M9", 312.480, 8.000], ["M9", 307.080, 8.000], ["M9", 366.480, 8.000], ["M9", 361.080, 8.000], ["M9", 355.680, 8.000], ["M9", 415.080, 8.000], ["M9", 409.680, 8.000], ["M9", 404.280, 8.000], ["M9", 463.680, 8.000], ["M9", 458.280, 8.000], ["M9", 452.880, 8.000], ["M9", 15.480, 58.000], ["M9", 10.080, 58.000], ["M9", 4.680, 58.000], ["M9", 64.080, 58.000], ["M9", 58.680, 58.000], ["M9", 53.280, 58.000], ["M9", 112.680, 58.000], ["M9", 107.280, 58.000], ["M9", 166.680, 58.000], ["M9", 161.280, 58.000], ["M9", 155.880, 58.000], ["M9", 215.280, 58.000], ["M9", 209.880, 58.000], ["M9", 204.480, 58.000], ["M9", 263.880, 58.000], ["M9", 258.480, 58.000], ["M9", 253.080, 58.000], ["M9", 312.480, 58.000], ["M9", 307.080, 58.000], ["M9", 366.480, 58.000], ["M9", 361.080, 58.000], ["M9", 355.680, 58.000], ["M9", 415.080, 58.000], ["M9", 409.680, 58.000], ["M9", 404.280, 58.000], ["M9", 463.680, 58.000], ["M9", 458.280, 58.000], ["M9", 452.880, 58.000], ["M9", 15.480, 108.000], ["M9", 10.080, 108.000], ["M9", 4.680, 108.000], ["M9", 64.080, 108.000], ["M9", 58.680, 108.000], ["M9", 53.280, 108.000], ["M9", 112.680, 108.000], ["M9", 107.280, 108.000], ["M9", 166.680, 108.000], ["M9", 161.280, 108.000], ["M9", 155.880, 108.000], ["M9", 215.280, 108.000], ["M9", 209.880, 108.000], ["M9", 204.480, 108.000], ["M9", 263.880, 108.000], ["M9", 258.480, 108.000], ["M9", 253.080, 108.000], ["M9", 312.480, 108.000], ["M9", 307.080, 108.000], ["M9", 366.480, 108.000], ["M9", 361.080, 108.000], ["M9", 355.680, 108.000], ["M9", 415.080, 108.000], ["M9", 409.680, 108.000], ["M9", 404.280, 108.000], ["M9", 463.680, 108.000], ["M9", 458.280, 108.000], ["M9", 452.880, 108.000], ["M9", 15.480, 158.000], ["M9", 10.080, 158.000], ["M9", 4.680, 158.000], ["M9", 64.080, 158.000], ["M9", 58.680, 158.000], ["M9", 53.280, 158.000], ["M9", 15.480, 208.000], ["M9", 10.080, 208.000], ["M9", 4.680, 208.000], ["M9", 64.080, 208.000], ["M9", 58.680, 208.000], ["M9", 53.280, 208.000], ["M9", 15.480, 258.000], ["M9", 10.080, 258.000], ["M9", 4.680, 258.000], ["M9", 64.080, 258.000], ["M9", 58.680, 258.000], ["M9", 53.280, 258.000]]
power.sources.VSS = [["M9", 12.880, 33.000], ["M9", 7.480, 33.000], ["M9", 66.880, 33.000], ["M9", 61.480, 33.000], ["M9", 56.080, 33.000], ["M9", 115.480, 33.000], ["M9", 110.080, 33.000], ["M9", 104.680, 33.000], ["M9", 164.080, 33.000], ["M9", 158.680, 33.000], ["M9", 153.280, 33.000], ["M9", 212.680, 33.000], ["M9", 207.280, 33.000], ["M9", 266.680, 33.000], ["M9", 261.280, 33.000], ["M9", 255.880, 33.000], ["M9", 315.280, 33.000], ["M9", 309.880, 33.000], ["M9", 304.480, 33.000], ["M9", 363.880, 33.000], ["M9", 358.480, 33.000], ["M9", 353.080, 33.000], ["M9", 412.480, 33.000], ["M9", 407.080, 33.000], ["M9", 466.480, 33.000], ["M9", 461.080, 33.000], ["M9", 455.680, 33.000], ["M9", 12.880, 83.000], ["M9", 7.480, 83.000], ["M9", 66.880, 83.000], ["M9", 61.480, 83.000], ["M9", 56.080, 83.000], ["M9", 115.480, 83.000], ["M9", 110.080, 83.000], ["M9", 104.680, 83.000], ["M9", 164.080, 83.000], ["M9", 158.680, 83.000], ["M9", 153.280, 83.000], ["M9", 212.680, 83.000], ["M9", 207.280, 83.000], ["M9", 266.680, 83.000], ["M9", 261.280, 83.000], ["M9", 255.880, 83.000], ["M9", 315.280, 83.000], ["M9", 309.880, 83.000], ["M9", 304.480, 83.000], ["M9", 363.880, 83.000], ["M9", 358.480, 83.000], ["M9", 353.080, 83.000], ["M9", 412.480, 83.000], ["M9", 407.080, 83.000], ["M9", 466.480, 83.000], ["M9", 461.080, 83.000], ["M9", 455.680, 83.000], ["M9", 12.880, 133.000], ["M9", 7.480, 133.000], ["M9", 66.880, 133.000], ["M9", 61.480, 133.000], ["M9", 56.080, 133.000], ["M9", 115.480, 133.000], ["M9", 110.080, 133.000], ["M9", 104.680, 133.000], ["M9", 164.080, 133.000], ["M9", 158.680, 133.000], ["M9", 153.280, 133.000], ["M9", 212.680, 133.000], ["M9", 207.280, 133.000], ["M9", 266.680, 133.000], ["M9", 261.280, 133.000], ["M9", 255.880, 133.000], ["M9", 315.280, 133.000], ["M9", 309.880, 133.000], ["M9", 304.480, 133.000], ["M9", 363.880, 133.000], ["M9", 358.480, 133.000], ["M9", 353.080, 133.000], ["M9", 412.480, 133.000], ["M9", 407.080, 133.000], ["M9", 466.480, 133.000], ["M9", 461.080, 133.000], ["M9", 455.680, 133.000], ["M9", 12.880, 183.000], ["M9", 7.480, 183.000], ["M9", 66.880, 183.000], ["M9", 61.480, 183.000], ["M9", 56.080, 183.000], ["M9", 12.880, 233.000], ["M9", 7.480, 233.000], ["M9", 66.880, 233.000], ["M9", 61.480, 233.000], ["M9", 56.080, 233.000]]

[[mode]]
name = "func_full"
sdc = ["constraints/mayfly_ssu/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc = ["constraints/mayfly_ssu/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mayfly_ssu/scan_shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# Port partition, hardened once
[[macro]]
name = "ssu_port"
lef = "$layout_dir/ssu_port/abstract/ssu_port.lef"
gds = "$layout_dir/ssu_port/final.gds"
lib = { slow = "$layout_dir/ssu_port/abstract/ssu_port_slow.lib", typical = "$layout_dir/ssu_port/abstract/ssu_port_typical.lib", fast = "$layout_dir/ssu_port/abstract/ssu_port_fast.lib" }

# Register write data bits that no register takes: the register map uses
# bits 7:0 and 31, and the others are reserved and ignored on a write
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "reserved bits of the register write data, ignored on a write"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched at layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.held_n", "u_reg_reset_sync.meta", "u_reg_reset_sync.held_n"]
modes = ["func_full", "func_reduced"]
reason = "raw resets from outside pins, asserted at any time, each into its own domain's reset synchronizer, which clears at once and releases on the second edge"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["func_full", "func_reduced"]
reason = "the raw core reset also gates the handshake signals between the top and the partitions, and enters each partition at its reset pin, where only the partition's own core reset synchronizer takes it. Every core register that it reaches through a gated handshake signal takes the gated value or is cleared through the core reset synchronizer at the next edge, within the one core period that bounds the path"

[[crossing]]
scheme = "other"
from = ["rst_stk_n_*"]
to = ["u_port*.rst_stk_n"]
modes = ["func_full", "func_reduced"]
reason = "raw stack resets, synchronized inside each partition and checked at its own level"

[[crossing]]
scheme = "other"
from = ["stk*_cmd_ready", "stk*_wr_ready", "stk*_rsp_valid", "stk*_rsp_tag", "stk*_rsp_last", "stk*_rsp_data",
        "stk*_rate_ack"]
to = ["u_port*.stk_*"]
modes = ["func_reduced"]
reason = "stack inputs launched on the reduced-rate stack clock and taken by partition registers on that clock; the partition's view also relates them to the full-rate clock pin, which in this mode runs only the rate mux synchronizers inside the partition, so that path is bounded by the top's longest crossing bound"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_reg_n", "rst_stk_n_*"]
modes = ["scan_shift"]
reason = "the tester holds every reset released while it shifts"

# Register block handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.retire_request", "u_register_block.retire_ack_q", "u_register_block.rate_request",
        "u_register_block.rate_ack", "u_register_block.mirror_request", "u_register_block.mirror_ack",
        "u_register_block.reload_request_q", "u_register_block.reload_ack", "u_walker.fabric_open",
        "rate_busy", "rate_current"]
reason = "request and acknowledge levels of the four-phase handshakes between the register and core clocks, and the rate status levels of the partitions"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.retire_request_stack", "u_register_block.mirror_snapshot", "u_register_block.reload_data"]
reason = "words held steady by the sending side from its request until the acknowledge, and taken only once the request is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.rate_select"]
to = ["u_register_block.u_rate_select_sync.meta"]
reason = "the rates written to RATE_SEL, synchronized bit by bit, because each port follows its own bit alone, and every write is handed over by a request that leaves at least one register cycle after the write"
