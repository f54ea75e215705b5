# Synthesis commands

ifndef sums
include flow/layout.mk
endif

SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DIR ?= build/synth
SYNTH_DESIGN_ssu_port := designs/ssu_port.json
SYNTH_DESIGN_mayfly_ssu := design.json

# Source files that a design file lists
synth_sources = $(shell python3 -c 'import json; print(*json.load(open("$(1)"))["files"])')

# Synthesize one level into SYNTH_DIR/LEVEL. The netlist depends on content
# stamps, so that a checkout or a touch that leaves every input as it was
# redoes nothing.
define synth_level
$(SYNTH_DIR)/$(1)/synth.v: $(call sums,$(SYNTH_SCRIPT) $(SYNTH_DESIGN_$(1)) \
    $(call synth_sources,$(SYNTH_DESIGN_$(1))) constraints/$(1)/flow.sdc)
	@mkdir -p $$(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $$(@D) 2>&1 | tee $$(@D)/synth.log
	@cat $$(@D)/counts.txt
endef

$(foreach level,ssu_port mayfly_ssu,$(eval $(call synth_level,$(level))))

