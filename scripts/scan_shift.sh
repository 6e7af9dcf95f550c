#!/usr/bin/env bash
# Scan shift check

set -euo pipefail

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

[[ $# -eq 4 ]] || fail "usage: scan_shift.sh NETLIST CHAINS CELL_MODELS WORK_DIR"
netlist=$1
chains=$2
cells=$3
work=$4
time_limit=${SCAN_TIME_LIMIT:-600}

# Check the inputs and tools
for file in "$netlist" "$chains" "$cells" tb/crm_scan_tb.sv models/fakeram_256x128.sv models/fakeram7_128x64.sv; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Compare the flops in the netlist with those in the chains
scan_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
chained=$(grep -cvE '^#' "$chains" || true)
echo "scan_shift: $netlist has $scan_flops scan flops, $chains lists $chained"
[[ $scan_flops -eq $chained ]] || fail "the netlist and the chain list disagree on the number of scan flops"

# Write a probe of each listed flop's output
awk 'NR > 1 && NF == 3 { gsub(/\\/, "", $3); printf "    probe(%d, %d, \"%s\", dut.\\%s .QN);\n", $1, $2, $3, $3 }' "$chains" \
  > "$work/crm_scan_probes.svh"
probes=$(wc -l < "$work/crm_scan_probes.svh")
[[ $probes -eq $chained ]] || fail "$probes probes written for $chained listed flops"

# Build the testbench on the netlist
echo "scan_shift: compiling with Icarus Verilog"
status=0
timeout "$time_limit" iverilog -g2012 -s crm_scan_tb -I "$work" -o "$work/scan_tb.vvp" \
  tb/crm_scan_tb.sv "$netlist" models/fakeram_256x128.sv models/fakeram7_128x64.sv "$cells" \
  > "$work/compile.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
  fail "the testbench did not compile (exit $status), see $work/compile.log"
fi

# Shift the chains
echo "scan_shift: shifting all chains with scan_en and scan_mode high"
status=0
timeout "$time_limit" vvp -n "$work/scan_tb.vvp" +chains="$chains" > "$work/simulation.log" 2>&1 || status=$?
grep '^crm_scan_tb: ' "$work/simulation.log" || true
[[ $status -eq 0 ]] || fail "the simulation stopped with exit $status, see $work/simulation.log"

# Judge the run
passed=$(grep -c '^crm_scan_tb: chain .* pass$' "$work/simulation.log" || true)
last=$(grep '^crm_scan_tb: ' "$work/simulation.log" | tail -n 1 || true)
[[ $last == "crm_scan_tb: PASS" ]] || fail "$passed of 8 chains pass"
[[ $passed -eq 8 ]] || fail "only $passed of 8 chains reported passing"
echo "scan_shift: PASS, 8 chains shift with the lengths, inversions and flop order of $chains"
