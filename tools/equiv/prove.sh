#!/usr/bin/env bash
# Equivalence proof of one netlist

set -euo pipefail

folder=
reference=
netlist=
top=
clocks=()
libs=()
constants=()
threads=4
budget=900
while [ $# -gt 0 ]; do
  case "$1" in
    --folder) folder=$2 ;;
    --reference) reference=$2 ;;
    --netlist) netlist=$2 ;;
    --top) top=$2 ;;
    --clock) clocks+=("$2") ;;
    --lib) libs+=("$2") ;;
    --constant) constants+=("$2") ;;
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    *) echo "prove.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
for name in folder reference netlist top; do
  if [ -z "${!name}" ]; then
    echo "prove.sh: --$name is required" >&2
    exit 2
  fi
done
if [ ${#clocks[@]} -eq 0 ] || [ ${#libs[@]} -eq 0 ]; then
  echo "prove.sh: every clock (--clock) and the cell libraries (--lib) are required" >&2
  exit 2
fi

# Quote a list for the job file
quoted() {
  local item
  local text=
  for item in "$@"; do
    text+="${text:+, }'$item'"
  done
  echo "[$text]"
}

# Stage the inputs one folder below the working folder. The checker refuses
# paths through symbolic links, and build/ is one, so it runs in the real folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" \
  "$work/difference.vcd" "$work/result.txt"
mkdir -p "$work/inputs"
cp "$reference" "$work/inputs/reference.v"
cp "$reference.boxes" "$work/inputs/reference.v.boxes"
cp "$netlist" "$work/inputs/netlist.v"
real_libs=()
for lib in "${libs[@]}"; do
  real_libs+=("$(realpath "$lib")")
done

# Write the job
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${real_libs[@]}")"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # The reference gives x where the RTL leaves a value open, such as a read
  # past the six FIFO entries, so such an x may take any value. Without this
  # the partition ran for 14 minutes to no answer.
  echo "golden_x: dont_care"
  # Turn the pulse guard off, as several clocks need. Glitches on clocks and
  # resets and the clock crossings then go unchecked here.
  echo "control_rule: off"
  # Synthesis turns load enables into library clock gates, which stand for
  # the enables they replace.
  echo "clock_gates: as_enables"
  if [ ${#constants[@]} -gt 0 ]; then
    pairs=
    for constant in "${constants[@]}"; do
      pairs+="${pairs:+, }${constant%%=*}: ${constant#*=}"
    done
    echo "constants: {$pairs}"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

# Run the proof; only exit 0 passes
echo "equivalence of $netlist against $reference in $work"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 || true)
echo "${verdict:-no verdict, see $work/eqcheck.out}"
echo "$top $(basename "$work"): exit $status after $seconds s" | tee "$work/result.txt"
exit $status
