# Hand-off views of both levels

ifndef PNR
include tools/pnr.mk
endif

LAYOUT ?= build/layout
PORT_VIEWS ?= $(LAYOUT)/ssu_port/abstract
SDC_ssu_port ?= constraints/ssu_port/flow.sdc
SDC_mayfly_ssu ?= constraints/mayfly_ssu/flow.sdc
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func_full func_reduced scan_shift
PORT_HANDOFF := $(HANDOFF)/ssu_port
TOP_HANDOFF := $(HANDOFF)/mayfly_ssu
HANDOFF_LEVELS := ssu_port mayfly_ssu

# Views of one level, by file name
handoff_views = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# Timing views of the hardened blocks, which the top's sessions read
BLOCK_LIBS_ssu_port :=
BLOCK_LIBS_mayfly_ssu = $(PORT_HANDOFF)/ssu_port_$(1).lib

# The hand-off SDC can be seen to fail its comparison with
# HANDOFF_SDC_ARGS='--drop ^set_case_analysis', which leaves the mode's case
# analysis out
HANDOFF_SDC_ARGS ?=

# Content stamps, as in the layout, but in the hand-off's own folder. The
# layout's products get stamps without a prerequisite, so that the hand-off
# takes the layout as it stands and never rebuilds it: run make layout first.
handoff_sums = $(patsubst %,$(HANDOFF_WORK)/sums/%.sha256,$(1))
layout_sums = $(patsubst %,$(HANDOFF_WORK)/layout_sums/%.sha256,$(1))

$(HANDOFF_WORK)/sums/%.sha256: % FORCE_HANDOFF_SUM
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/layout_sums/%.sha256: FORCE_HANDOFF_SUM
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new || { rm -f $@.new; echo "hand-off: $* is missing, so run make layout first" >&2; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/sdc_args.txt: FORCE_HANDOFF_SUM
	@mkdir -p $(dir $@)
	@echo '$(HANDOFF_SDC_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE_HANDOFF_SUM
FORCE_HANDOFF_SUM:

# Run one session on a routed level: level, script, environment, log name,
# files that it must write. Each session takes the tool's threads and the
# top's up to 2.2 GB, so run the hand-off without -j.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs $(HANDOFF_WORK)/$(1)/reports
	@echo "hand-off $(1): $(4)"
	@rm -f $(5); start=$$(date +%s); \
	env -u CORNER -u CORNERS LEVEL=$(1) FLOW_DIR=flow BUILD=$(HANDOFF_WORK)/$(1) \
	  IN_DB=$(LAYOUT)/$(1)/final.odb BLOCK_VIEWS=$(PORT_HANDOFF) PNR_HOOKS=$(PNR_HOOKS) $(3) \
	  $(PNR) $(PNR_FLAGS) $(2) > $(HANDOFF_WORK)/$(1)/logs/$(4).log 2>&1; \
	status=$$?; \
	echo "$(4) $$(( $$(date +%s) - start )) s, exit $$status" >> $(HANDOFF_WORK)/$(1)/logs/run_times.txt; \
	if [ $$status -eq 0 ]; then \
	  for file in $(5); do [ -s $$file ] || { echo "hand-off $(1): $$file was not written"; status=1; }; done; \
	fi; \
	if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/$(1)/logs/$(4).log; rm -f $(5); exit 1; fi
endef

copy_view = @mkdir -p $(@D) && cp $(1) $@ && echo "hand-off: $@"

# Constraints of the timing views, without the port driving cells. The
# partition takes the layout's own, which its top was built against.
$(HANDOFF_WORK)/ssu_port/view.sdc: $(call handoff_sums,scripts/handoff/layout_current.py $(SDC_ssu_port)) \
    $(call layout_sums,$(PORT_VIEWS)/abstract.sdc)
	@mkdir -p $(@D)
	python3 scripts/handoff/layout_current.py --stamps $(LAYOUT)/sums --target $(PORT_VIEWS)/abstract.sdc $(SDC_ssu_port)
	cp $(PORT_VIEWS)/abstract.sdc $@

$(HANDOFF_WORK)/mayfly_ssu/view.sdc: $(call handoff_sums,$(SDC_mayfly_ssu))
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_mayfly_ssu) > $@.new
	mv $@.new $@

# Views of one level that come straight from its layout or its database
define level_views
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_sums,scripts/handoff/layout_current.py) $(call layout_sums,$(LAYOUT)/$(1)/final.gds)
	python3 scripts/handoff/layout_current.py --stamps $(LAYOUT)/sums --target $(LAYOUT)/$(1)/final.gds \
	  scripts/merge_gds.py $(LAYOUT)/$(1)/final.odb $(GDS_INPUTS_$(1))
	$$(call copy_view,$(LAYOUT)/$(1)/final.gds)

$(HANDOFF)/$(1)/$(1).v: $(call layout_sums,$(LAYOUT)/$(1)/final.v)
	$$(call copy_view,$(LAYOUT)/$(1)/final.v)

$(HANDOFF)/$(1)/$(1).lef: $(call handoff_sums,flow/kit.tcl flow/$(1)/settings.tcl flow/abstract.tcl $(call BLOCK_LIBS_$(1),slow)) \
    $(call layout_sums,$(LAYOUT)/$(1)/final.odb)
	$$(call handoff_session,$(1),flow/abstract.tcl,OUT_LEF=$(HANDOFF_WORK)/$(1)/$(1).lef,$(1)_lef,$(HANDOFF_WORK)/$(1)/$(1).lef)
	$$(call copy_view,$(HANDOFF_WORK)/$(1)/$(1).lef)

$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1))) scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --level $(1) --folder $(HANDOFF)/$(1) --out $$@ $(call handoff_views,$(1))

endef

# Timing model and extracted wires of one corner, in a session of their own,
# since with several corners loaded the fast model takes the slow delays:
# level, corner
define corner_views
$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).spef &: \
    $(call handoff_sums,flow/kit.tcl flow/$(1)/settings.tcl flow/abstract.tcl $(HANDOFF_WORK)/$(1)/view.sdc \
    $(call BLOCK_LIBS_$(1),$(2))) $(call layout_sums,$(LAYOUT)/$(1)/final.odb)
	$$(call handoff_session,$(1),flow/abstract.tcl,CORNER=$(2) OUT_LIB=$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib VIEW_SDC=$(HANDOFF_WORK)/$(1)/view.sdc,$(1)_$(2),$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/reports/abstract_$(2).spef)
	@mkdir -p $(HANDOFF)/$(1)
	mv $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).lib
	mv $(HANDOFF_WORK)/$(1)/reports/abstract_$(2).spef $(HANDOFF)/$(1)/$(1)_$(2).spef
	@echo "hand-off: $(HANDOFF)/$(1)/$(1)_$(2).lib and .spef"

endef

# Inputs and environment of a mode's sessions, which read every corner: level
mode_inputs = flow/kit.tcl flow/$(1)/settings.tcl flow/handoff_sdc.tcl flow/shift_case.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(call BLOCK_LIBS_$(1),$(corner)))
mode_environment = CORNERS="$(HANDOFF_CORNERS)" \
  SPEF_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF)/$(1)/$(1)_$(corner).spef)"

# The hand-off SDC of one mode read with one corner's libraries alone, as a
# sign-off session reads it, so that nothing in it holds to another corner:
# level, mode, work folder, corner
define alone_check
$(3)/alone_$(4).tsv $(3)/alone_$(4)_read.log $(HANDOFF_WORK)/$(1)/logs/$(2)_alone_$(4).log &: \
    $(call handoff_sums,flow/kit.tcl flow/$(1)/settings.tcl flow/handoff_sdc.tcl flow/shift_case.tcl $(3)/handoff.sdc \
    $(HANDOFF)/$(1)/$(1)_$(4).spef $(call BLOCK_LIBS_$(1),$(4))) $(call layout_sums,$(LAYOUT)/$(1)/final.odb)
	$$(call handoff_session,$(1),flow/handoff_sdc.tcl,CORNERS=$(4) SPEF_FILES="$(4) $(HANDOFF)/$(1)/$(1)_$(4).spef" MODE=$(2) MODE_SDC=$(3)/handoff.sdc READ_LOG=$(3)/alone_$(4)_read.log SLACK_TABLE=$(3)/alone_$(4).tsv,$(2)_alone_$(4),$(3)/alone_$(4).tsv)

endef

# Standalone constraints of one mode: level, mode, its work folder. The
# committed SDC is read on the routed level with every corner's wires, and the
# timer writes it out with each helper call resolved. Read back in a session
# of its own, the written SDC must give no warning and the same worst slack
# in every path group, check and corner, and it must also read cleanly at each
# corner alone; only then is it handed off.
define mode_views
$(3)/written.sdc $(3)/committed.tsv $(3)/committed_read.log $(HANDOFF_WORK)/$(1)/logs/$(2)_committed.log &: \
    $(call handoff_sums,$(call mode_inputs,$(1)) constraints/$(1)/$(2).sdc \
    $(shell sed -n 's/^source[[:space:]]\+//p' constraints/$(1)/$(2).sdc)) $(call layout_sums,$(LAYOUT)/$(1)/final.odb)
	@mkdir -p $(3)
	$$(call handoff_session,$(1),flow/handoff_sdc.tcl,$(call mode_environment,$(1)) MODE=$(2) MODE_SDC=constraints/$(1)/$(2).sdc READ_LOG=$(3)/committed_read.log SLACK_TABLE=$(3)/committed.tsv OUT_SDC=$(3)/written.sdc,$(2)_committed,$(3)/written.sdc $(3)/committed.tsv)

$(3)/handoff.sdc: $(call handoff_sums,scripts/handoff/flat_sdc.py $(3)/written.sdc) $(HANDOFF_WORK)/sdc_args.txt
	python3 scripts/handoff/flat_sdc.py --title "$(1), mode $(2), on the routed netlist" $(HANDOFF_SDC_ARGS) \
	  $(3)/written.sdc $$@.new
	mv $$@.new $$@

$(3)/handoff.tsv $(3)/handoff_read.log $(HANDOFF_WORK)/$(1)/logs/$(2)_handoff.log &: \
    $(call handoff_sums,$(call mode_inputs,$(1)) $(3)/handoff.sdc) $(call layout_sums,$(LAYOUT)/$(1)/final.odb)
	$$(call handoff_session,$(1),flow/handoff_sdc.tcl,$(call mode_environment,$(1)) MODE=$(2) MODE_SDC=$(3)/handoff.sdc READ_LOG=$(3)/handoff_read.log SLACK_TABLE=$(3)/handoff.tsv,$(2)_handoff,$(3)/handoff.tsv)

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call handoff_sums,scripts/handoff/compare_sdc.py \
    $(addprefix $(3)/,committed.tsv handoff.tsv handoff.sdc committed_read.log handoff_read.log) \
    $(foreach corner,$(HANDOFF_CORNERS),$(3)/alone_$(corner).tsv $(3)/alone_$(corner)_read.log) \
    $(HANDOFF_WORK)/$(1)/logs/$(2)_committed.log $(HANDOFF_WORK)/$(1)/logs/$(2)_handoff.log)
	python3 scripts/handoff/compare_sdc.py --name "$(1) $(2)" --sdc $(3)/handoff.sdc \
	  --original $(3)/committed.tsv --handoff $(3)/handoff.tsv \
	  --original-log $(HANDOFF_WORK)/$(1)/logs/$(2)_committed.log \
	  --handoff-log $(HANDOFF_WORK)/$(1)/logs/$(2)_handoff.log --read-log $(3)/handoff_read.log \
	  $(foreach corner,$(HANDOFF_CORNERS),--alone $(corner) $(3)/alone_$(corner).tsv --read-log $(3)/alone_$(corner)_read.log) \
	  | tee $(3)/compare.txt
	$$(call copy_view,$(3)/handoff.sdc)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_views,$(level),$(mode),$(HANDOFF_WORK)/$(level)/$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call alone_check,$(level),$(mode),$(HANDOFF_WORK)/$(level)/$(mode),$(corner))))))

# Skew and insertion reports of each mode, from the sign-off outputs of both
# levels linked flat (make clock-reports, tests/levels.mk). They describe the
# layout handed off only if the sign-off read it, so the sign-off's record of
# each level's routed DEF must match the layout's: run make signoff first. A
# clock over its limit is reported as measured and does not stop the
# hand-off; a report that is missing, cut short or without its verdict does.
# It can be seen to fail with a layout that the sign-off did not read.
TOP_SIGNOFF ?= build/signoff/mayfly_ssu
PORT_SIGNOFF ?= build/signoff/ssu_port
TOP_CLOCK_REPORTS := $(TOP_HANDOFF)/clock_reports
CLOCK_REPORT_ARGS = --layout $(LAYOUT) --top-signoff $(TOP_SIGNOFF) --port-signoff $(PORT_SIGNOFF)

$(HANDOFF_WORK)/signoff_sums/%.sha256: FORCE_HANDOFF_SUM
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new || { rm -f $@.new; echo "hand-off: $* is missing, so run make signoff first" >&2; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_CLOCK_REPORTS)/summary.txt: $(call handoff_sums,scripts/handoff/clock_reports.py tests/levels.mk \
    $(wildcard tests/flat_timing/*.py tests/flat_timing/*.tcl tests/clock_reports/*.py)) \
    $(patsubst %,$(HANDOFF_WORK)/signoff_sums/%.sha256,$(foreach level,$(TOP_SIGNOFF) $(PORT_SIGNOFF), \
    $(level)/report.json $(level)/layout/final.v $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)) \
    $(call layout_sums,$(LAYOUT)/mayfly_ssu/final.def $(LAYOUT)/ssu_port/final.def)
	python3 scripts/handoff/clock_reports.py --check-inputs $(CLOCK_REPORT_ARGS)
	status=0; $(MAKE) --no-print-directory clock-reports CHECKS=$(HANDOFF_WORK)/checks \
	  TOP_SIGNOFF=$(TOP_SIGNOFF) PORT_SIGNOFF=$(PORT_SIGNOFF) || status=$$?; \
	python3 scripts/handoff/clock_reports.py $(CLOCK_REPORT_ARGS) --reports $(HANDOFF_WORK)/checks/clock-reports \
	  --make-status $$status --out $(TOP_CLOCK_REPORTS)

.PHONY: handoff handoff-port handoff-top handoff-clocks
handoff-port: $(PORT_HANDOFF)/manifest.txt
	@cat $<

handoff-top: $(TOP_HANDOFF)/manifest.txt
	@cat $<

handoff-clocks: $(TOP_CLOCK_REPORTS)/summary.txt
	@cat $<

handoff: handoff-port handoff-top handoff-clocks
	@grep -h "^sdc compare" $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(mode)/compare.txt))
