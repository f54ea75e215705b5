# Own simulation checks

ifndef SIM
include tools/sim.mk
endif

CHECKS := build/checks

# RTL of the design and the SRAM models, as design.json lists them
DESIGN_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(*[m["model"] for m in d["macros"] if m["model"].startswith("macros/")], *d["files"])')
CHECK_ENV := tests/rate_switch/ssu_stack_model.sv tests/rate_switch/ssu_check_env.sv

# Bench arguments and the netlist under test. Each check can be seen to fail
# with LATENCY_ARGS=+shift_cycles=1, with XPROP_ARGS=+skip_stack_reset=3, or with
# a netlist copy whose rate mux clock gates are plain AND-OR cells.
LATENCY_ARGS ?=
XPROP_ARGS ?=
RATE_SWITCH_ARGS ?=
RATE_SWITCH_NETLIST ?= build/synth/ssu_port/synth.v
RATE_SWITCH_SIM_ARGS = $(SIM_NETLIST_FLAGS) $(call sim_define,NETLIST) $(RATE_SWITCH_ARGS)

# Kit cell models exist only as RVT, so the netlist gets copies under the
# LVT and SLVT names that synthesis used
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# Run one bench: name, top, file list, arguments, closing line of a pass
define run_check
	@echo "$(1): simulating $(2), log in $(CHECKS)/$(1)/sim.log"
	@start=$$(date +%s); set -o pipefail; \
	$(call sim_run,$(2),$(3),$(4)) 2>&1 | tee $(CHECKS)/$(1)/sim.log; \
	status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -qx '$(5)' $(CHECKS)/$(1)/sim.log; then \
	  echo "$(1): FAILED"; exit 1; \
	fi; \
	echo "$(1): passed"
endef

.PHONY: latency xprop rate-switch scan-shift

# Request latency to the nearest and the farthest port
latency:
	@mkdir -p $(CHECKS)/latency
	@printf '%s\n' $(DESIGN_SOURCES) sim/kit_cells.sv $(CHECK_ENV) tests/latency/latency_tb.sv \
	  > $(CHECKS)/latency/files.f
	$(call run_check,latency,latency_tb,$(CHECKS)/latency/files.f,$(LATENCY_ARGS),LATENCY PASS)

# Both runs of the four-state bench on one file list: name, file list,
# arguments. The second run goes on when the first fails.
xprop_runs = status=0; for run in power-on alone-from-x; do \
	  $(MAKE) --no-print-directory xprop-run XPROP_NAME=$(1)/$$run XPROP_FILES=$(2) \
	    XPROP_RUN_ARGS="$(3) $$(test $$run = power-on || echo +resets_alone)" || status=1; \
	done; exit $$status

.PHONY: xprop-run
xprop-run:
	@mkdir -p $(CHECKS)/$(XPROP_NAME)
	$(call run_check,$(XPROP_NAME),xprop_tb,$(XPROP_FILES),$(XPROP_RUN_ARGS) $(XPROP_ARGS),XPROP PASS)

# Outputs after each reset, from an unknown start. The power-on run takes
# every reset together, traffic, and then each reset alone, and the
# alone-from-x run takes each reset alone from the unknown start. Both runs
# fail with XPROP_BREAK=last-gate, which simulates an RTL copy whose stack
# write last flag (data_last_q) sits behind a clock gate that opens on its
# load alone, and with XPROP_BREAK=last-reset, a copy where that flag has
# no reset.
XPROP_BREAK ?=
XPROP := $(CHECKS)/xprop$(if $(XPROP_BREAK),-$(XPROP_BREAK))
XPROP_SOURCES := $(if $(XPROP_BREAK),$(patsubst rtl/port/ssu_port_stack.sv,$(XPROP)/ssu_port_stack.sv,$(DESIGN_SOURCES)),$(DESIGN_SOURCES))

xprop:
	@mkdir -p $(XPROP)
	$(if $(XPROP_BREAK),python3 tests/xprop/break_stack.py $(XPROP_BREAK) rtl/port/ssu_port_stack.sv $(XPROP)/ssu_port_stack.sv)
	@printf '%s\n' $(XPROP_SOURCES) sim/kit_cells.sv $(CHECK_ENV) tests/xprop/xprop_tb.sv > $(XPROP)/files.f
	@$(call xprop_runs,$(patsubst $(CHECKS)/%,%,$(XPROP)),$(XPROP)/files.f,)

# Six whole walks and a seventh under traffic, on the design's RTL. It takes
# about 536 us of simulated time and 21 s to 25 s, more than all the sign-off
# runs may take together, so it runs here. It fails on a copy of the RTL
# whose new stack in table entry 8 takes the seventh stack of a group's
# order whether or not that stack is retired (top mutant 7).
BENCH_SOURCES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')

# One run of the bench alone in the simulator, for example
# make bench-case BENCH_CASE=rate_reselect BENCH_ARGS=+seed=2
BENCH_CASE ?= workload
BENCH_ARGS ?=

.PHONY: bench-case
bench-case:
	@mkdir -p $(CHECKS)/bench-$(BENCH_CASE)
	@printf '%s\n' $(DESIGN_SOURCES) sim/kit_cells.sv $(BENCH_SOURCES) > $(CHECKS)/bench-$(BENCH_CASE)/files.f
	$(call run_check,bench-$(BENCH_CASE),mayfly_ssu_tb,$(CHECKS)/bench-$(BENCH_CASE)/files.f,+test=$(BENCH_CASE) $(BENCH_ARGS) +period_ns=1.0,BENCH PASS)

.PHONY: retire-six
retire-six:
	@mkdir -p $(CHECKS)/retire-six
	@printf '%s\n' $(DESIGN_SOURCES) sim/kit_cells.sv $(BENCH_SOURCES) > $(CHECKS)/retire-six/files.f
	$(call run_check,retire-six,mayfly_ssu_tb,$(CHECKS)/retire-six/files.f,+test=retire_six +period_ns=1.0,BENCH PASS)

# Outputs after each reset with the routed partition netlist in the RTL top,
# from an unknown start, in both runs of make xprop
XPROP_NETLIST ?= $(LAYOUT)/ssu_port/final.v

.PHONY: xprop-netlist
xprop-netlist: $(XPROP_NETLIST) $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v
	@mkdir -p $(CHECKS)/xprop-netlist
	@printf '%s\n' $(filter-out rtl/port/%,$(DESIGN_SOURCES)) $(CHECKS)/cells/asap7_cells_L.v \
	  $(CHECKS)/cells/asap7_cells_SL.v $(XPROP_NETLIST) $(CHECK_ENV) tests/xprop/xprop_tb.sv \
	  > $(CHECKS)/xprop-netlist/files.f
	@$(call xprop_runs,xprop-netlist,$(CHECKS)/xprop-netlist/files.f,$(SIM_NETLIST_FLAGS) $(call sim_define,NETLIST))

# Rate changes on the synthesized partition inside the RTL top
$(CHECKS)/cells/asap7_cells_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "rate-switch: no kit cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_MODELS) > $@

rate-switch: $(RATE_SWITCH_NETLIST) $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v
	@mkdir -p $(CHECKS)/rate-switch
	@printf '%s\n' $(filter-out rtl/port/%,$(DESIGN_SOURCES)) $(CHECKS)/cells/asap7_cells_L.v \
	  $(CHECKS)/cells/asap7_cells_SL.v $(RATE_SWITCH_NETLIST) $(CHECK_ENV) tests/rate_switch/rate_switch_tb.sv \
	  > $(CHECKS)/rate-switch/files.f
	$(call run_check,rate-switch,rate_switch_tb,$(CHECKS)/rate-switch/files.f,$(RATE_SWITCH_SIM_ARGS),RATE SWITCH PASS)

# Rate changes on the routed partition with cell and wire delays from its
# extracted layout, at RATE_SWITCH_CORNER slow (the SDF's max column) or fast
# (min). The routed netlist is the default unless RATE_SWITCH_NETLIST is
# given. The check can be seen to fail with RATE_SWITCH_BREAK=both-clocks,
# which simulates a netlist copy whose rate mux clock gates are always open.
RATE_SWITCH_CORNER ?= slow
RATE_SWITCH_BREAK ?=
RATE_SWITCH_DEF ?= $(LAYOUT)/ssu_port/final.def
RATE_SWITCH_SDC ?= constraints/ssu_port/flow.sdc
RATE_SWITCH_ROUTED = $(if $(filter file,$(origin RATE_SWITCH_NETLIST)),$(LAYOUT)/ssu_port/final.v,$(RATE_SWITCH_NETLIST))
RATE_SWITCH_TIMED = $(CHECKS)/rate-switch-timed/$(RATE_SWITCH_CORNER)$(if $(RATE_SWITCH_BREAK),-$(RATE_SWITCH_BREAK))
RATE_SWITCH_COLUMN = $(if $(filter fast,$(RATE_SWITCH_CORNER)),min,max)

RATE_SWITCH_OPEN_GATES := -e "/u_rate_mux\.u_gate_\(full\|red\)\.u_icg /s/\.ENA([^)]*)/.ENA(1'b1)/"

# Stack clock leaf that the bench also watches, as clock tree synthesis names it
RATE_SWITCH_LEAF ?= $(shell grep -o -m1 'clknet_leaf_[0-9]*_u_rate_mux_u_stack_clock_mux_clk_out' $(RATE_SWITCH_ROUTED))

RATE_SWITCH_TIMED_ARGS = $(SIM_TIMED_FLAGS) $(call sim_define,NETLIST) $(call sim_define,TIMED) \
  $(if $(RATE_SWITCH_LEAF),$(call sim_define,STACK_LEAF_NET=$(RATE_SWITCH_LEAF))) \
  $(foreach port,0 1 2 3 4 5 6 7,$(call sim_sdf,$(RATE_SWITCH_COLUMN),rate_switch_tb.env.dut.u_port$(port),$(RATE_SWITCH_TIMED)/ssu_port.sdf)) \
  $(call sim_timing_report,$(RATE_SWITCH_TIMED)/timing_checks.txt) \
  $(file < $(RATE_SWITCH_TIMED)/timing.args) $(RATE_SWITCH_ARGS)

.PHONY: rate-switch-sdf rate-switch-timed
rate-switch-sdf: $(RATE_SWITCH_DEF) $(RATE_SWITCH_ROUTED)
	@case "$(RATE_SWITCH_CORNER)" in slow|fast) ;; \
	  *) echo "rate-switch-timed: RATE_SWITCH_CORNER must be slow or fast"; exit 1 ;; esac
	@case "$(RATE_SWITCH_BREAK)" in ""|both-clocks) ;; \
	  *) echo "rate-switch-timed: unknown RATE_SWITCH_BREAK $(RATE_SWITCH_BREAK)"; exit 1 ;; esac
	@mkdir -p $(RATE_SWITCH_TIMED)
	@echo "rate-switch-timed: SDF at the $(RATE_SWITCH_CORNER) corner, log in $(RATE_SWITCH_TIMED)/sdf.log"
	@LEVEL=ssu_port FLOW_DIR=flow BUILD=$(RATE_SWITCH_TIMED) CORNER=$(RATE_SWITCH_CORNER) \
	  DEF=$(RATE_SWITCH_DEF) SDC=$(RATE_SWITCH_SDC) OUT_DIR=$(RATE_SWITCH_TIMED) \
	  SDF=$(RATE_SWITCH_TIMED)/ssu_port.sdf TIMING_ARGS=$(RATE_SWITCH_TIMED)/timing.args \
	  openroad -no_splash -threads 4 -exit tests/rate_switch/write_sdf.tcl > $(RATE_SWITCH_TIMED)/sdf.log 2>&1 \
	  || { tail -20 $(RATE_SWITCH_TIMED)/sdf.log; echo "rate-switch-timed: FAILED"; exit 1; }
	@grep -E '^(Core clock|Full-rate|Wrote)' $(RATE_SWITCH_TIMED)/sdf.log

# Feed the partition's core tree from the bench's leading clock, and open
# both clock gates for good in the broken copy
	sed -e 's/(clk_core)/(rate_switch_tb.core_clock_lead)/' \
	  $(if $(filter both-clocks,$(RATE_SWITCH_BREAK)),$(RATE_SWITCH_OPEN_GATES)) \
	  $(RATE_SWITCH_ROUTED) > $(RATE_SWITCH_TIMED)/ssu_port.v
	@test $$(grep -c 'rate_switch_tb\.core_clock_lead' $(RATE_SWITCH_TIMED)/ssu_port.v) -eq 1 \
	  || { echo "rate-switch-timed: clk_core does not drive exactly one cell"; exit 1; }
	@test -z "$(RATE_SWITCH_BREAK)" || test $$(grep -c "ENA(1'b1)" $(RATE_SWITCH_TIMED)/ssu_port.v) -eq 2 \
	  || { echo "rate-switch-timed: rate mux clock gates not found"; exit 1; }

rate-switch-timed: rate-switch-sdf $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v
	@printf '%s\n' $(filter-out rtl/port/%,$(DESIGN_SOURCES)) $(CHECKS)/cells/asap7_cells_L.v \
	  $(CHECKS)/cells/asap7_cells_SL.v $(RATE_SWITCH_TIMED)/ssu_port.v $(CHECK_ENV) tests/rate_switch/rate_switch_tb.sv \
	  > $(RATE_SWITCH_TIMED)/files.f
	$(call run_check,$(patsubst $(CHECKS)/%,%,$(RATE_SWITCH_TIMED)),rate_switch_tb,$(RATE_SWITCH_TIMED)/files.f,$(RATE_SWITCH_TIMED_ARGS),RATE SWITCH PASS)

# Trials of the rate mux's clock path: an ECO on a copy of a routed
# partition (tests/rate_switch/duty_trial.tcl names them), timed by the same
# bench at both corners. The trials edit the OR and AND-OR stack clock mux of
# release 1.1, so RATE_SWITCH_TRIAL_DB must name that release's final.odb.
RATE_SWITCH_TRIAL ?= scan-gate
RATE_SWITCH_TRIAL_BUFFER ?=
RATE_SWITCH_TRIAL_DB ?=
RATE_SWITCH_TRIAL_DIR = $(CHECKS)/rate-switch-trial/$(RATE_SWITCH_TRIAL)$(if $(RATE_SWITCH_TRIAL_BUFFER),-$(RATE_SWITCH_TRIAL_BUFFER))

.PHONY: rate-switch-trial
rate-switch-trial:
	@test -n "$(RATE_SWITCH_TRIAL_DB)" -a -f "$(RATE_SWITCH_TRIAL_DB)" || { echo "rate-switch-trial: RATE_SWITCH_TRIAL_DB must name release 1.1's routed partition"; exit 1; }
	@mkdir -p $(RATE_SWITCH_TRIAL_DIR)
	@echo "rate-switch-trial: $(RATE_SWITCH_TRIAL) on $(RATE_SWITCH_TRIAL_DB), log in $(RATE_SWITCH_TRIAL_DIR)/eco.log"
	@LEVEL=ssu_port FLOW_DIR=flow BUILD=$(RATE_SWITCH_TRIAL_DIR) IN_DB=$(RATE_SWITCH_TRIAL_DB) \
	  OUT_DB=$(RATE_SWITCH_TRIAL_DIR)/final.odb TRIAL=$(RATE_SWITCH_TRIAL) TRIAL_BUFFER=$(RATE_SWITCH_TRIAL_BUFFER) \
	  $(PNR) $(PNR_FLAGS) tests/rate_switch/duty_trial.tcl > $(RATE_SWITCH_TRIAL_DIR)/eco.log 2>&1 \
	  || { tail -20 $(RATE_SWITCH_TRIAL_DIR)/eco.log; echo "rate-switch-trial: FAILED"; exit 1; }
	@grep -E '^(Trial|\[INFO DRT-0199\])' $(RATE_SWITCH_TRIAL_DIR)/eco.log
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory rate-switch-timed RATE_SWITCH_CORNER=$$corner CHECKS=$(RATE_SWITCH_TRIAL_DIR) \
	    RATE_SWITCH_DEF=$(RATE_SWITCH_TRIAL_DIR)/final.def RATE_SWITCH_NETLIST=$(RATE_SWITCH_TRIAL_DIR)/final.v || status=1; \
	done; exit $$status

# Skew and insertion of the partition's stack tree at both rates, on the
# routed netlist and its extracted wires. It can be seen to fail with
# CLOCK_TREE_ARGS=--skew-limit=40.
CLOCK_TREE_ARGS ?=
TIMER ?= sta

.PHONY: clock-tree-port
clock-tree-port: $(LAYOUT)/ssu_port/final.odb
	@mkdir -p $(CHECKS)
	python3 tests/clock_tree/clock_tree_check.py --level ssu_port --netlist $(LAYOUT)/ssu_port/final.v \
	  --spef $(LAYOUT)/ssu_port/reports/final.spef --sdc-dir constraints/ssu_port \
	  --stack-mux-pin u_rate_mux.u_stack_clock_mux.u_output/Y --timer $(TIMER) \
	  --out $(CHECKS)/clock-tree-port $(CLOCK_TREE_ARGS) | tee $(CHECKS)/clock-tree-port.txt

# Shift case of the own timer sessions, on a small block that the check
# writes into its folder: without load gates the sessions must time it as with
# the case on the scan_en port, with them every register must take its clock,
# and constraints without the shift case must stop the session. It can be seen
# to fail with SHIFT_CASE=port, which leaves the case on the port in every own
# shift session.
.PHONY: gated-shift
gated-shift:
	@mkdir -p $(CHECKS)/gated-shift
	python3 tests/gated_shift/gated_shift.py --timer $(TIMER) --out $(CHECKS)/gated-shift \
	  | tee $(CHECKS)/gated-shift.txt

# Scan shift through every chain of a level's routed netlist. The check can be
# seen to fail with SCAN_SHIFT_BREAK=CHAIN:POSITION (stack:600, say), which
# simulates a netlist copy where that flop takes its predecessor's scan input.
# SCAN_SHIFT_ARGS=+extra_cycles=N sets the shift beyond the longest chain (512).
LEVEL ?= ssu_port
LAYOUT ?= build/layout
SCAN_SHIFT_ARGS ?=
SCAN_SHIFT_BREAK ?=
SCAN_SHIFT := $(CHECKS)/scan-shift/$(LEVEL)
# Another layout folder may be given here
SCAN_SHIFT_LAYOUT ?= $(LAYOUT)/$(LEVEL)
SCAN_SHIFT_NETLIST = $(if $(SCAN_SHIFT_BREAK),$(SCAN_SHIFT)/final_broken.v,$(SCAN_SHIFT_LAYOUT)/final.v)

# The top takes the routed partitions and the SRAM models
SCAN_SHIFT_BLOCKS_mayfly_ssu := ssu_port
SCAN_SHIFT_BLOCKS := $(SCAN_SHIFT_BLOCKS_$(LEVEL))
SCAN_SHIFT_MODELS := $(if $(SCAN_SHIFT_BLOCKS),$(filter macros/%,$(DESIGN_SOURCES)) \
  $(foreach block,$(SCAN_SHIFT_BLOCKS),$(LAYOUT)/$(block)/final.v))

# The netlist and chain reports are no prerequisites, so that a missing one
# fails here rather than starting a layout
scan-shift: $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v
	@mkdir -p $(SCAN_SHIFT)
	python3 tests/scan_shift/scan_chains.py --level $(LEVEL) --netlist $(SCAN_SHIFT_LAYOUT)/final.v \
	  --report $(SCAN_SHIFT_LAYOUT)/reports/scan_chains.txt --constraints constraints/$(LEVEL)/scan_shift.sdc \
	  $(foreach block,$(SCAN_SHIFT_BLOCKS),--block $(block)=$(LAYOUT)/$(block)/reports/scan_chains.txt) \
	  $(if $(SCAN_SHIFT_BREAK),--break $(SCAN_SHIFT_BREAK)) --out $(SCAN_SHIFT)
	@for file in $(SCAN_SHIFT_MODELS); do \
	  test -f $$file || { echo "scan-shift: $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v $(SCAN_SHIFT_MODELS) \
	  $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT)/scan_chains_pkg.sv $(SCAN_SHIFT)/scan_shift_dut.sv \
	  tests/scan_shift/scan_shift_tb.sv > $(SCAN_SHIFT)/files.f
	$(call run_check,scan-shift/$(LEVEL),scan_shift_tb,$(SCAN_SHIFT)/files.f,$(SIM_NETLIST_FLAGS) $(SCAN_SHIFT_ARGS),SCAN SHIFT PASS)

# One-cycle hold decision from the remap table's read data, on the top's
# routed database with its extracted wires, in func_full. It can be seen to
# fail with REMAP_CYCLE_MARGIN=900, above the worst slack.
REMAP_CYCLE_DEF ?= $(LAYOUT)/mayfly_ssu/final.def
REMAP_CYCLE_SPEF ?= $(LAYOUT)/mayfly_ssu/reports/final.spef
REMAP_CYCLE_MARGIN ?= 0

.PHONY: remap-cycle
remap-cycle: $(LAYOUT)/mayfly_ssu/final.odb
	@mkdir -p $(CHECKS)/remap-cycle
	@if grep -n set_multicycle_path constraints/mayfly_ssu/*.sdc; then \
	  echo "REMAP CYCLE FAIL: the constraints hold a multicycle path"; exit 1; fi
	DEF=$(REMAP_CYCLE_DEF) SPEF=$(REMAP_CYCLE_SPEF) SDC=constraints/mayfly_ssu/func_full.sdc BLOCK_VIEWS=$(PORT_VIEWS) \
	  READ_PINS='u_remap.u_remap_ram.u_ram/rd_out*' MARGIN_PS=$(REMAP_CYCLE_MARGIN) \
	  DECISION_REGISTERS='u_hold_check.go_q* u_hold_check.park_q*' \
	  openroad -no_splash -threads 4 -exit tests/remap_cycle/remap_cycle.tcl 2>&1 \
	  | tee $(CHECKS)/remap-cycle/report.txt | grep -E 'FAIL|PASS|Worst|Endpoints|Read data'
	@grep -qx 'REMAP CYCLE PASS' $(CHECKS)/remap-cycle/report.txt

# Port buffers of the top, whose stack ports run straight to the partitions:
# those ports count as buffered only where the partition's own sign-off of
# the same layout passed its port buffer check. The check can be seen to
# fail with PORT_BUFFERS_BLOCK_DEF naming another DEF than the signed-off one.
PORT_SIGNOFF ?= build/signoff/ssu_port
PORT_BUFFERS_BLOCK_DEF ?= $(LAYOUT)/ssu_port/final.def

PORT_BUFFERS_TOP_DEF ?= $(LAYOUT)/mayfly_ssu/final.def

.PHONY: port-buffers-top
port-buffers-top:
	python3 tests/port_buffers/block_port_buffers.py --def $(PORT_BUFFERS_TOP_DEF) \
	  --block ssu_port --block-report $(PORT_SIGNOFF)/report.json \
	  --block-def $(PORT_BUFFERS_BLOCK_DEF) --clock 'clk_*'

# Outputs after each reset with the routed top and partition netlists, from
# an unknown start, in both runs of make xprop
XPROP_TOP_NETLIST ?= $(LAYOUT)/mayfly_ssu/final.v

.PHONY: xprop-top
xprop-top: $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v
	@mkdir -p $(CHECKS)/xprop-top
	@for file in $(XPROP_TOP_NETLIST) $(LAYOUT)/ssu_port/final.v; do \
	  test -f $$file || { echo "xprop-top: $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(filter macros/%,$(DESIGN_SOURCES)) $(CHECKS)/cells/asap7_cells_L.v \
	  $(CHECKS)/cells/asap7_cells_SL.v $(XPROP_TOP_NETLIST) $(LAYOUT)/ssu_port/final.v \
	  $(CHECK_ENV) tests/xprop/xprop_tb.sv > $(CHECKS)/xprop-top/files.f
	@$(call xprop_runs,xprop-top,$(CHECKS)/xprop-top/files.f,$(SIM_NETLIST_FLAGS) $(call sim_define,NETLIST) $(call sim_define,TOP_NETLIST))

# Refusal of a retire command for the last stack that is not retired
# (revision 2's reason 3). It needs seven whole walks, 434 us of simulated
# time and about 50 s in the sign-off bench's simulator, more than its runs
# may take together, so it runs here. It fails on release 1.2's register
# block, which has no reason field.
.PHONY: refusal-last
refusal-last:
	@mkdir -p $(CHECKS)/refusal-last
	@printf '%s\n' $(DESIGN_SOURCES) sim/kit_cells.sv $(BENCH_SOURCES) > $(CHECKS)/refusal-last/files.f
	$(call run_check,refusal-last,mayfly_ssu_tb,$(CHECKS)/refusal-last/files.f,+test=refusal_last +period_ns=1.0,BENCH PASS)

# Reset crossings of the RTL, structurally: every asynchronous clear or set
# comes from the register's own domain, and no other domain's reset reaches
# a register's data or enable, raw or through a register that it clears
# asynchronously, but for a synchronizer's first stage. The top takes the
# partition as a black box, through a summary of its pins from a fresh run
# of the partition. It can be seen to fail with make reset-crossings-example,
# on a small design with three bad crossings and a good one, and with
# RESET_CROSSINGS_EXAMPLE_ARGS=-GDERIVED_CLOCK=1, whose clock can't be traced.
RESET_CROSSINGS := $(CHECKS)/reset-crossings
RESET_CROSSINGS_SCRIPT := tests/reset_crossings/reset_crossings.py
RESET_CROSSINGS_EXAMPLE_ARGS ?=
RESET_CROSSINGS_KIT := $(foreach cell,$(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' sim/kit_cells.sv), \
  --blackboxed-module $(cell))
PORT_SOURCES := $(shell python3 -c 'import json; print(*json.load(open("designs/ssu_port.json"))["files"])')
TOP_BLOCKS := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(*[m["name"] for m in d["macros"] if not m["model"].startswith("macros/")])')

# Flatten one level into JSON: folder, top, files, read options
define reset_crossings_netlist
	@mkdir -p $(RESET_CROSSINGS)/$(1)
	@rm -f $(RESET_CROSSINGS)/$(1)/netlist.json $(RESET_CROSSINGS)/$(1)/summary.json
	@echo "reset-crossings: flattening $(2), log in $(RESET_CROSSINGS)/$(1)/yosys.log"
	@yosys -q -l $(RESET_CROSSINGS)/$(1)/yosys.log -p "read_slang --top $(2) --ignore-assertions \
	  $(RESET_CROSSINGS_KIT) $(4) sim/kit_cells.sv $(3); hierarchy -top $(2); proc; flatten; \
	  memory_collect; opt_clean; write_json $(RESET_CROSSINGS)/$(1)/netlist.json" > /dev/null \
	  || { tail -20 $(RESET_CROSSINGS)/$(1)/yosys.log; echo "RESET CROSSINGS FAIL: $(2) could not be read"; exit 1; }
endef

.PHONY: reset-crossings reset-crossings-port reset-crossings-top reset-crossings-example

reset-crossings:
	@status=0; for level in port top; do \
	  $(MAKE) --no-print-directory reset-crossings-$$level || status=1; \
	done; exit $$status

reset-crossings-port:
	$(call reset_crossings_netlist,ssu_port,ssu_port,$(PORT_SOURCES),)
	python3 $(RESET_CROSSINGS_SCRIPT) --level ssu_port --netlist $(RESET_CROSSINGS)/ssu_port/netlist.json \
	  --summary $(RESET_CROSSINGS)/ssu_port/summary.json | tee $(RESET_CROSSINGS)/ssu_port/report.txt

# The partition's verdict counts in its own target, so here only its
# summary must come out
reset-crossings-top:
	$(call reset_crossings_netlist,ssu_port,ssu_port,$(PORT_SOURCES),)
	@python3 $(RESET_CROSSINGS_SCRIPT) --level ssu_port --netlist $(RESET_CROSSINGS)/ssu_port/netlist.json \
	  --summary $(RESET_CROSSINGS)/ssu_port/summary.json > $(RESET_CROSSINGS)/ssu_port/report.txt; \
	  test -f $(RESET_CROSSINGS)/ssu_port/summary.json \
	  || { cat $(RESET_CROSSINGS)/ssu_port/report.txt; echo "RESET CROSSINGS FAIL: no summary of ssu_port"; exit 1; }
	$(call reset_crossings_netlist,mayfly_ssu,mayfly_ssu,$(DESIGN_SOURCES),$(foreach block,$(TOP_BLOCKS),--blackboxed-module $(block)))
	python3 $(RESET_CROSSINGS_SCRIPT) --level mayfly_ssu --netlist $(RESET_CROSSINGS)/mayfly_ssu/netlist.json \
	  $(foreach block,$(TOP_BLOCKS),--block $(block)=$(RESET_CROSSINGS)/$(block)/summary.json) \
	  | tee $(RESET_CROSSINGS)/mayfly_ssu/report.txt

reset-crossings-example:
	$(call reset_crossings_netlist,example,crossing_example,$(filter rtl/common/%,$(PORT_SOURCES)) \
	  tests/reset_crossings/crossing_example.sv,$(RESET_CROSSINGS_EXAMPLE_ARGS))
	python3 $(RESET_CROSSINGS_SCRIPT) --level crossing_example --netlist $(RESET_CROSSINGS)/example/netlist.json \
	  | tee $(RESET_CROSSINGS)/example/report.txt
