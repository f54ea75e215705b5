#!/bin/bash
# Own checks of the routed levels, after both sign-off runs

cd "$(dirname "$0")/.." || exit 1
make_command=${MAKE:-make}
failed=()

# Run one check and go on whatever its result
run_check() {
  local name=$1
  shift
  echo "own checks: $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

run_check clock-tree-port $make_command clock-tree-port
run_check scan-shift-port $make_command scan-shift LEVEL=ssu_port
run_check scan-shift-top $make_command scan-shift LEVEL=mayfly_ssu
run_check xprop-top $make_command xprop-top
run_check rate-switch-port $make_command rate-switch RATE_SWITCH_NETLIST=build/layout/ssu_port/final.v
run_check rate-switch-timed-slow $make_command rate-switch-timed RATE_SWITCH_CORNER=slow
run_check rate-switch-timed-fast $make_command rate-switch-timed RATE_SWITCH_CORNER=fast
run_check port-buffers-top $make_command port-buffers-top
run_check gated-shift $make_command gated-shift
run_check flat-timing $make_command flat-timing
run_check clk-core-skew $make_command clk-core-skew
run_check stack-skew $make_command stack-skew
run_check combined-ir $make_command combined-ir
run_check remap-cycle $make_command remap-cycle
run_check buffer-count $make_command check-buffers
run_check latency $make_command latency
run_check reset-crossings $make_command reset-crossings
run_check retire-six $make_command retire-six
run_check refusal-last $make_command refusal-last

if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks: failed: ${failed[*]}"
  exit 1
fi
echo "own checks: all passed"
