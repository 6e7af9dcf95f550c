#!/usr/bin/env bash
# Four-state power-up run

set -euo pipefail

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

[[ $# -ge 2 ]] || fail "usage: four_state.sh CELL_MODELS WORK_DIR [REPLACEMENT.sv ...]"
design=${DESIGN_JSON:-design.json}
cells=$1
work=$2
shift 2
time_limit=${FOUR_STATE_TIME_LIMIT:-300}

# Check the tools and inputs
for tool in iverilog vvp jq timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -s $design ]] || fail "$design is missing"
[[ -s $cells ]] || fail "cell models $cells are missing"
mkdir -p "$work"

# Take the RTL from design.json, with any replacement standing in for the file of its name
mapfile -t rtl < <(jq -r '.files[]' "$design")
[[ ${#rtl[@]} -gt 0 ]] || fail "$design lists no RTL files"
for replacement in "$@"; do
  [[ -s $replacement ]] || fail "replacement $replacement is missing"
  found=0
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == $(basename "$replacement") ]]; then
      echo "four_state: ${rtl[$index]} replaced by $replacement"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [[ $found -eq 1 ]] || fail "no RTL file of the name $(basename "$replacement")"
done
for file in "${rtl[@]}" models/*.sv tb/crm_four_state_tb.sv; do
  [[ -s $file ]] || fail "$file is missing"
done

# Build the RTL with the kit's clock gate model
echo "four_state: compiling ${#rtl[@]} RTL files with Icarus Verilog"
status=0
timeout "$time_limit" iverilog -g2012 -s crm_four_state_tb -o "$work/four_state_tb.vvp" \
  tb/crm_four_state_tb.sv "${rtl[@]}" models/*.sv "$cells" > "$work/compile.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  tail -n 20 "$work/compile.log"
  fail "the RTL did not compile (exit $status), see $work/compile.log"
fi
notes=$(grep -c 'sorry: constant selects in always_\* processes' "$work/compile.log" || true)
echo "four_state: Icarus notes $notes constant selects in always_comb blocks, which only widen their sensitivity"

# Run from power-up
echo "four_state: running"
status=0
timeout "$time_limit" vvp -n "$work/four_state_tb.vvp" > "$work/simulation.log" 2>&1 || status=$?
grep '^crm_four_state_tb: ' "$work/simulation.log" || true
[[ $status -eq 0 ]] || fail "the simulation stopped with exit $status, see $work/simulation.log"

# Judge the run
last=$(grep '^crm_four_state_tb: ' "$work/simulation.log" | tail -n 1 || true)
[[ $last == "crm_four_state_tb: PASS" ]] || fail "a control output was unknown or the run did not complete"
echo "four_state: PASS, no control output unknown after the resets"
