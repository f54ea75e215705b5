# Synthesis commands

SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SOURCES := $(wildcard rtl/*/*.sv)

# Synthesize one level into build/synth/LEVEL
build/synth/%/synth.v: $(SYNTH_SCRIPT) constraints/%/flow.sdc $(SYNTH_SOURCES) design.json designs/ssu_port.json
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $* 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/counts.txt
