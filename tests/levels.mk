# Checks across the top and its partitions

CHECKS ?= build/checks
TIMER ?= sta

# Sign-off output folders of each level. Each holds layout/final.v,
# parasitics/SS.spef and FF.spef, report.json and ir/NET.voltage.csv.
PORT_SIGNOFF ?= build/signoff/ssu_port
TOP_SIGNOFF ?= build/signoff/mayfly_ssu

# SRAM views, typical only
LEVELS_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Flat sessions run at once, at most 6. Each takes about 6 GB and 5 to 12
# minutes. Fewer start when the free memory is short, but the check sees only
# what is free at its start, so run it alone rather than beside a sign-off
# run or the other flat check.
FLAT_TIMING_JOBS ?= 6
LEVELS_TIMING = --top-signoff $(TOP_SIGNOFF) --port-signoff $(PORT_SIGNOFF) --sdc-dir constraints/mayfly_ssu \
  $(foreach lib,$(LEVELS_MACRO_LIBS),--macro-lib $(lib)) --timer $(TIMER) --jobs $(FLAT_TIMING_JOBS)

.PHONY: flat-timing clk-core-skew stack-skew clock-reports combined-ir scan-windows

# Setup and hold of the top linked flat with its routed partitions, every
# mode at the slow and fast corners. In scan_shift each session puts the
# shift case on the scan flops and stops on a register left without a clock.
# It can be seen to fail with FLAT_TIMING_ARGS=--margin=900, or with
# --no-port-constraints, which times the partitions' crossings as
# synchronous.
FLAT_TIMING_ARGS ?=

flat-timing:
	@mkdir -p $(CHECKS)/flat-timing
	python3 tests/flat_timing/flat_timing_check.py $(LEVELS_TIMING) --out $(CHECKS)/flat-timing \
	  $(FLAT_TIMING_ARGS) | tee $(CHECKS)/flat-timing.txt

# Shift hold windows between each partition copy's stack and core trees,
# reported at the slow and fast corners, not judged: the figures from which
# flow/mayfly_ssu/clock_eco.tcl sets each scan clock branch. It fails on a
# missing input, or when a copy has no path in a direction, as a partition
# netlist without its rate mux would give.
scan-windows:
	@mkdir -p $(CHECKS)/scan-windows
	python3 tests/flat_timing/scan_windows.py $(LEVELS_TIMING) --out $(CHECKS)/scan-windows \
	  | tee $(CHECKS)/scan-windows.txt

# clk_core skew and insertion over the top's flops, the SRAMs and every
# partition copy's flops, in func_full at the slow and fast corners. It can
# be seen to fail with CLK_CORE_SKEW_ARGS=--skew-limit=10.
CLK_CORE_SKEW_ARGS ?=

clk-core-skew:
	@mkdir -p $(CHECKS)/clk-core-skew
	python3 tests/flat_timing/clk_core_skew.py $(LEVELS_TIMING) --out $(CHECKS)/clk-core-skew \
	  $(CLK_CORE_SKEW_ARGS) | tee $(CHECKS)/clk-core-skew.txt

# Skew and insertion of each port's stack tree, from the top's stack clock
# pins through the partition's rate mux to its flops, in func_full and
# func_reduced at the slow and fast corners. It can be seen to fail with
# STACK_SKEW_ARGS=--skew-limit=10.
STACK_SKEW_ARGS ?=

stack-skew:
	@mkdir -p $(CHECKS)/stack-skew
	python3 tests/flat_timing/stack_skew.py $(LEVELS_TIMING) --out $(CHECKS)/stack-skew \
	  $(STACK_SKEW_ARGS) | tee $(CHECKS)/stack-skew.txt

# Skew and insertion reports of each mode for the hand-off: clk_core, clk_reg
# and the stack trees in both functional modes, from one session a mode and
# corner, and clk_scan over every tree in scan_shift. The target fails on the
# limits of clk_core and the stack trees, reports clk_reg and the scan
# clock's skew only, unless SCAN_CLOCK_ARGS=--judge-skew, and fails whenever
# a report can't be written.
CLOCK_REPORTS = $(CHECKS)/clock-reports
SCAN_CLOCK_ARGS ?=

clock-reports:
	@rm -rf $(CLOCK_REPORTS)
	@mkdir -p $(CLOCK_REPORTS)/sessions
	status=0; \
	python3 tests/flat_timing/stack_skew.py $(LEVELS_TIMING) --also-clock clk_core --also-clock clk_reg \
	  --out $(CLOCK_REPORTS)/sessions $(STACK_SKEW_ARGS) | tee $(CLOCK_REPORTS)/stack_trees.txt || status=1; \
	for mode in func_full func_reduced; do \
	  python3 tests/flat_timing/clk_core_skew.py $(LEVELS_TIMING) --mode $$mode --reuse-sessions \
	    --out $(CLOCK_REPORTS)/sessions $(CLK_CORE_SKEW_ARGS) | tee $(CLOCK_REPORTS)/clk_core_$$mode.txt || status=1; \
	done; \
	for clock in clk_core clk_reg; do \
	  python3 tests/clock_reports/clock_tree_report.py $(LEVELS_TIMING) --clock $$clock \
	    --out $(CLOCK_REPORTS)/sessions | tee $(CLOCK_REPORTS)/$${clock}_levels.txt || status=1; \
	done; \
	python3 tests/clock_reports/scan_clock_report.py $(LEVELS_TIMING) --out $(CLOCK_REPORTS)/sessions \
	  $(SCAN_CLOCK_ARGS) | tee $(CLOCK_REPORTS)/clk_scan_scan_shift.txt || status=1; \
	for report in stack_trees clk_core_func_full clk_core_func_reduced clk_core_levels clk_reg_levels \
	  clk_scan_scan_shift; do \
	  printf '%-24s %s\n' $$report "$$(tail -n 1 $(CLOCK_REPORTS)/$$report.txt)"; \
	done | tee $(CLOCK_REPORTS)/summary.txt; \
	exit $$status

# Static drop of the top and the partition added per rail, against 3% of
# the supply. It can be seen to fail with COMBINED_IR_ARGS=--limit-pct=0.1.
COMBINED_IR_ARGS ?=

combined-ir:
	@mkdir -p $(CHECKS)
	python3 tests/combined_ir/combined_ir_check.py --top-signoff $(TOP_SIGNOFF) --port-signoff $(PORT_SIGNOFF) \
	  $(COMBINED_IR_ARGS) | tee $(CHECKS)/combined-ir.txt
