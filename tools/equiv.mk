# Equivalence checks

EQUIV := build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_PROVE := tools/equiv/prove.sh

# Cell libraries of synthesis and layout, slow corner
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach flavor,LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib))

# Partition sources and clocks, as the design file lists them
EQUIV_PORT_DESIGN := designs/ssu_port.json
EQUIV_PORT_SOURCES := $(shell python3 -c 'import json; print(*json.load(open("$(EQUIV_PORT_DESIGN)"))["files"])' 2>/dev/null)
EQUIV_PORT_CLOCKS := $(shell python3 -c 'import json; print(*(c["port"] for c in json.load(open("$(EQUIV_PORT_DESIGN)"))["clocks"]))' 2>/dev/null)

# Last database of the partition flow that CI runs, after the scan stitch
EQUIV_PORT_DB ?= $(LAYOUT)/ssu_port/5_scan_stitch.odb

EQUIV_PORT_FLAGS = --top ssu_port $(EQUIV_PORT_CLOCKS:%=--clock %) $(EQUIV_LIBS:%=--lib %) \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

.PHONY: equiv equiv-port-synth equiv-port equiv-inputs
equiv: equiv-port-synth equiv-port

# Stop before any proof when the libraries or the design file can't be read
equiv-inputs:
	@if [ $(words $(EQUIV_LIBS)) -ne 10 ]; then \
	  echo "equivalence: found $(words $(EQUIV_LIBS)) of the 10 cell libraries in $(EQUIV_LIB_DIR)" >&2; exit 1; fi
	@if [ -z "$(EQUIV_PORT_SOURCES)" ] || [ -z "$(EQUIV_PORT_CLOCKS)" ]; then \
	  echo "equivalence: no sources or clocks in $(EQUIV_PORT_DESIGN)" >&2; exit 1; fi

# Write the RTL references, one with the scan outputs taken off
$(EQUIV)/ssu_port/reference/full.v: $(EQUIV_PORT_DESIGN) $(EQUIV_PORT_SOURCES) tools/equiv.mk | equiv-inputs
	@mkdir -p $(@D)
	gatesyn ref --top ssu_port $(EQUIV_LIBS:%=--lib %) --threads $(EQUIV_THREADS) \
	  --findings $(@:.v=_findings.txt) -o $@ $(EQUIV_PORT_SOURCES) > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

$(EQUIV)/ssu_port/reference/scan_off.v: $(EQUIV_PORT_DESIGN) $(EQUIV_PORT_SOURCES) tools/equiv.mk | equiv-inputs
	@mkdir -p $(@D)
	gatesyn ref --top ssu_port $(EQUIV_LIBS:%=--lib %) --threads $(EQUIV_THREADS) --remove-port scan_out \
	  --findings $(@:.v=_findings.txt) -o $@ $(EQUIV_PORT_SOURCES) > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

# Write the netlist of the last layout database
$(EQUIV)/ssu_port/scan_stitch.v: $(EQUIV_PORT_DB) tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ $(PNR) $(PNR_FLAGS) tools/equiv/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

# Copy it without the scan outputs, which the RTL ties to 0
$(EQUIV)/ssu_port/scan_stitch_scan_off.v: $(EQUIV)/ssu_port/scan_stitch.v tools/equiv/drop_ports.py
	python3 tools/equiv/drop_ports.py --top ssu_port --port scan_out $< $@

# Prove the synthesized netlist, scan_en free
equiv-port-synth: build/synth/ssu_port/synth.v $(EQUIV)/ssu_port/reference/full.v | equiv-inputs
	$(EQUIV_PROVE) --folder $(EQUIV)/ssu_port/synth --reference $(EQUIV)/ssu_port/reference/full.v \
	  --netlist $< $(EQUIV_PORT_FLAGS)

# Prove the stitched netlist with scan_en held at 0, so that every scan flop
# takes its functional input
equiv-port: $(EQUIV)/ssu_port/scan_stitch_scan_off.v $(EQUIV)/ssu_port/reference/scan_off.v | equiv-inputs
	$(EQUIV_PROVE) --folder $(EQUIV)/ssu_port/layout --reference $(EQUIV)/ssu_port/reference/scan_off.v \
	  --netlist $< $(EQUIV_PORT_FLAGS) --constant scan_en=0
