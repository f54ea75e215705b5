#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.." || exit 1
make_command=${MAKE:-make}
passed=0
failed=0
summary=()

# Run one step, go on whatever its result, and keep its time
run_step() {
  local name=$1
  shift
  echo "ci: $name started at $(date +%T)"
  local start
  start=$(date +%s)
  "$@"
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local result=passed
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    result="FAILED (exit $status)"
  fi
  echo "ci: $name $result in $seconds s"
  summary+=("$(printf '%-22s %6d s  %s' "$name" "$seconds" "$result")")
}

# Bench on the RTL and its mutants
run_step bench-mutants $make_command bench-mutants

# Partition layout through global placement, and the stitched netlist
# proved against the RTL
run_step global-place-port $make_command global-place-port
run_step equiv-port $make_command equiv-port

# Constraints of the placed partition and of the synthesized top
run_step early-port-placed $make_command early-port-placed
run_step early-top $make_command early-top

# Floorplan and scan chains of the detail-placed partition
run_step check-floorplan-port $make_command check-floorplan-port

# Stack tree skew and insertion of the routed partition
run_step clock-tree-port $make_command clock-tree-port

# Shift case of the own timer sessions on a small gated block
run_step gated-shift $make_command gated-shift

# Scan shift through both chains of the routed partition
run_step scan-shift-port $make_command scan-shift LEVEL=ssu_port

# Four-state reset check with the routed partition netlist
run_step xprop-netlist $make_command xprop-netlist

# Reset crossings of both levels' RTL
run_step reset-crossings $make_command reset-crossings

# Own simulation checks
run_step latency $make_command latency
run_step xprop $make_command xprop
run_step refusal-last $make_command refusal-last
run_step retire-six $make_command retire-six

# Report every step, then the count
echo "ci: steps"
for line in "${summary[@]}"; do
  echo "  $line"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
