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

.PHONY: latency xprop rate-switch

# Request latency to the nearest and the farthest port
latency:
	@mkdir -p $(CHECKS)/latency
	@printf '%s\n' $(DESIGN_SOURCES) sim/kit_cells.sv $(CHECK_ENV) tests/latency/latency_tb.sv \
	  > $(CHECKS)/latency/files.f
	$(call run_check,latency,latency_tb,$(CHECKS)/latency/files.f,$(LATENCY_ARGS),LATENCY PASS)

# Control outputs known after reset, from an unknown start
xprop:
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(DESIGN_SOURCES) sim/kit_cells.sv $(CHECK_ENV) tests/xprop/xprop_tb.sv \
	  > $(CHECKS)/xprop/files.f
	$(call run_check,xprop,xprop_tb,$(CHECKS)/xprop/files.f,$(XPROP_ARGS),XPROP PASS)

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
