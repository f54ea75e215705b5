# Functional ECO of the routed top

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LAYOUT := $(LAYOUT)/mayfly_ssu_eco
ECO_NETLIST := $(ECO_DIR)/synth/mayfly_ssu/synth.v
ECO_COPIED := rtl macros model tb designs constraints design.json
ECO_SOURCES := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

# Copy the sources and apply the patches in name order. The released
# sources stay as they are, so that the release's layout still rebuilds.
$(ECO_SRC)/design.json: $(call sums,$(ECO_PATCHES) $(ECO_SOURCES))
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

# Design file of the patched sources for sign-off, whose paths count from
# the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py --design $< --prefix $(ECO_SRC) --out $@

# Patch of the routed netlist: the cones that the new netlist changes,
# written as database edits
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach flavor,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
    $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)) \
    $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(foreach sram,$(SRAM_MACROS),$(ECO_LIB_DIR)/$(sram).lib) $(PORT_VIEWS)/ssu_port_slow.lib
ECO_PATCH_ARGS := --scan-map DFFHQNx1=SDFHx1 --scan-map DFFHQNx2=SDFHx2 --scan-map DFFHQNx3=SDFHx3 \
  --ignore-sink 'scan_out*' --ignore-sink 'u_port*/scan_in*'

$(ECO_DIR)/patch.tcl: $(call sums,scripts/eco_patch.py $(LAYOUT)/mayfly_ssu/final.odb $(ECO_NETLIST) $(PORT_VIEWS)/ssu_port_slow.lib)
	python3 scripts/eco_patch.py --old $(LAYOUT)/mayfly_ssu/final.v --new $(ECO_NETLIST) \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(ECO_PATCH_ARGS) --tcl $@ --report $(ECO_DIR)/patch.txt
	@cat $(ECO_DIR)/patch.txt | grep -v '^  '

# Run one stage of the ECO'd top: script, input database, settings
define run_eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "layout mayfly_ssu_eco: $(notdir $(basename $@))"
	@start=$$(date +%s); \
	LEVEL=mayfly_ssu_eco FLOW_DIR=flow BUILD=$(ECO_LAYOUT) NETLIST=$(ECO_NETLIST) SDC=$(SDC_mayfly_ssu) \
	IN_DB=$(2) OUT_DB=$@ BLOCK_VIEWS=$(PORT_VIEWS) PNR_HOOKS=$(PNR_HOOKS) $(3) \
	$(PNR) $(PNR_FLAGS) $(1) > $(ECO_LAYOUT)/logs/$(notdir $(basename $@)).log 2>&1; \
	status=$$?; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_LAYOUT)/logs/run_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_LAYOUT)/logs/$(notdir $(basename $@)).log; exit $$status; fi
endef

ECO_VIEWS := $(PORT_VIEWS)/ssu_port.lef $(PORT_VIEWS)/ssu_port_slow.lib $(PORT_VIEWS)/ssu_port_fast.lib

# Patch, place and route on release 1.2's routed top, then time the result
# and swap thresholds where setup needs it
ECO_REPORTS := $(ECO_LAYOUT)/reports

$(ECO_LAYOUT)/13_functional_eco.odb: $(call sums,flow/kit.tcl flow/mayfly_ssu/settings.tcl flow/mayfly_ssu_eco/settings.tcl \
    flow/mayfly_ssu_eco/functional_eco.tcl $(ECO_DIR)/patch.tcl $(LAYOUT)/mayfly_ssu/final.odb $(ECO_VIEWS))
	$(call run_eco_stage,flow/mayfly_ssu_eco/functional_eco.tcl,$(LAYOUT)/mayfly_ssu/final.odb,$(TIMING_CORNERS) \
	  ECO_PATCH=$(ECO_DIR)/patch.tcl BASE_CHAINS=$(LAYOUT)/mayfly_ssu/reports/scan_chains.txt \
	  OUT_NETS=$(ECO_REPORTS)/eco_nets.txt)

$(ECO_REPORTS)/threshold_swaps.txt: $(call sums,flow/kit.tcl flow/mayfly_ssu/settings.tcl flow/mayfly_ssu_eco/settings.tcl \
    flow/mayfly_ssu_eco/eco_timing.tcl $(SDC_mayfly_ssu) $(ECO_LAYOUT)/13_functional_eco.odb $(ECO_VIEWS))
	$(call run_eco_stage,flow/mayfly_ssu_eco/eco_timing.tcl,$(ECO_LAYOUT)/13_functional_eco.odb,$(TIMING_CORNERS) \
	  OUT_SWAPS=$@)

$(ECO_LAYOUT)/14_threshold_swaps.odb: $(call sums,flow/kit.tcl flow/mayfly_ssu/settings.tcl flow/mayfly_ssu_eco/settings.tcl \
    flow/mayfly_ssu_eco/threshold_swaps.tcl $(ECO_LAYOUT)/13_functional_eco.odb $(ECO_REPORTS)/threshold_swaps.txt)
	$(call run_eco_stage,flow/mayfly_ssu_eco/threshold_swaps.tcl,$(ECO_LAYOUT)/13_functional_eco.odb,SWAPS=$(ECO_REPORTS)/threshold_swaps.txt)

$(ECO_LAYOUT)/final.odb: $(call sums,flow/kit.tcl flow/mayfly_ssu/settings.tcl flow/mayfly_ssu_eco/settings.tcl flow/final.tcl $(SDC_mayfly_ssu) \
    $(ECO_LAYOUT)/14_threshold_swaps.odb $(ECO_VIEWS))
	$(call run_eco_stage,flow/final.tcl,$(ECO_LAYOUT)/14_threshold_swaps.odb,$(TIMING_CORNERS))

GDS_INPUTS_mayfly_ssu_eco := $(GDS_INPUTS_mayfly_ssu)
$(ECO_LAYOUT)/final.gds: $(call sums,scripts/merge_gds.py $(ECO_LAYOUT)/final.odb $(GDS_INPUTS_mayfly_ssu_eco))
	@echo "layout mayfly_ssu_eco: final.gds"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_LAYOUT)/final.def --tech $(KIT_LAYERS) \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) $(GDS_ARGS_mayfly_ssu) \
	  --out $@ > $(ECO_LAYOUT)/logs/final_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/final_gds.log; exit 1; }

.PHONY: eco-sources layout-eco
eco-sources: $(ECO_DIR)/design.json
layout-eco: $(ECO_LAYOUT)/final.gds $(ECO_DIR)/design.json
