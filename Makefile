# Mayfly-SSU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# Sign-off command, on every core unless SIGNOFF_CORES is set
SIGNOFF := signoff
SIGNOFF_CORES ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) \
  -D synth_dir=$(SYNTH_DIR) -D layout_dir=$(LAYOUT)
SIGNOFF_OUT ?= build/signoff

# Netlists that the layout takes, from the synthesis folder
SYNTH_DIR ?= build/synth
NETLIST_ssu_port ?= $(SYNTH_DIR)/ssu_port/synth.v
NETLIST_mayfly_ssu ?= $(SYNTH_DIR)/mayfly_ssu/synth.v

# Layout of both levels
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/handoff.mk
else
layout-port layout-top views:
	@echo "flow/layout.mk is missing, so $@ can't run" >&2; exit 1
endif

# Tool commands, each include once
include $(filter-out $(MAKEFILE_LIST),$(wildcard tools/*.mk))

# Own simulation checks
include tests/checks.mk
include tests/levels.mk

# Murphi models
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model/murphi/model.mk is missing, so the models can't run" >&2; exit 1
endif

.PHONY: all synth synth-port synth-top bench bench-mutants early early-port early-top \
        early-port-placed model layout layout-port layout-top views signoff signoff-port \
        signoff-top ci clean

all: synth early

# Synthesis
synth: synth-port synth-top
synth-port: $(SYNTH_DIR)/ssu_port/synth.v
synth-top: $(SYNTH_DIR)/mayfly_ssu/synth.v

# Testbench on the RTL, as CI runs it
bench:
	$(SIGNOFF_RUN) signoff/mayfly_ssu.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench

# Testbench with its coverage, and its mutants
bench-mutants:
	$(SIGNOFF_RUN) signoff/mayfly_ssu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench

# Constraints of each level against its synthesized netlist
early: early-port early-top
early-port: $(SYNTH_DIR)/ssu_port/synth.v
	$(SIGNOFF_RUN) signoff/ssu_port.toml --early $< --out $(SIGNOFF_OUT)/early-port
early-top: $(SYNTH_DIR)/mayfly_ssu/synth.v
	$(SIGNOFF_RUN) signoff/mayfly_ssu.toml --early $< --out $(SIGNOFF_OUT)/early-top

# Partition constraints and taps after global placement, with the scan
# flops in and unstitched
early-port-placed: $(LAYOUT)/ssu_port/4_global_place.odb
	$(SIGNOFF_RUN) signoff/ssu_port.toml --early $(LAYOUT)/ssu_port/4_global_place.def \
	  --out $(SIGNOFF_OUT)/early-port-placed

# Layout, partition first
layout: layout-port layout-top

# Full sign-off of every level, partition first, then the project's own
# checks of the routed levels
signoff: signoff-port signoff-top
	MAKE="$(MAKE)" scripts/run_own_checks.sh
signoff-port: layout-port
	$(SIGNOFF_RUN) signoff/ssu_port.toml
signoff-top: layout-top signoff-port
	$(SIGNOFF_RUN) signoff/mayfly_ssu.toml

# Test command: every step runs, and the last line counts passes and failures
ci:
	MAKE="$(MAKE)" scripts/run_ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(SIGNOFF_OUT)
