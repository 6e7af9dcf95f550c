#!/usr/bin/env bash
# Bench throughput and latency figures

set -euo pipefail

fail() {
  echo "bench_figures: $*"
  echo "bench_figures: FAIL"
  exit 1
}

min_mpixels=1188
latency_margin=24
time_limit=${BENCH_TIME_LIMIT:-600}

[[ $# -eq 2 ]] || fail "usage: bench_figures.sh CELL_MODELS WORK_DIR, or bench_figures.sh --log LOG"
design=${DESIGN_JSON:-design.json}

if [[ $1 == --log ]]; then
  log=$2
  [[ -s $log ]] || fail "log $log is missing or empty"
  echo "bench_figures: reading $log"
else
  cells=$1
  work=$2
  mkdir -p "$work"
  for tool in verilator jq make timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
  done
  [[ -s $design ]] || fail "$design is missing"
  [[ -s $cells ]] || fail "cell models $cells are missing"

  # Build the bench as design.json gives it, with the kit's clock gate model
  mapfile -t sources < <(jq -r '.files[], .bench.files[]' "$design")
  top=$(jq -r '.bench.top' "$design")
  timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design")
  period=$(jq -r '.clocks[0].period_ns' "$design")
  mapfile -t includes < <(jq -r '.bench.inc[]? | "-I" + .' "$design")
  plusargs=$(jq -r '.bench.plusargs[] | select(test("^\\+test=workload( |$)"))' "$design")
  [[ -n $top && ${#sources[@]} -gt 0 && -n $plusargs && $period != null ]] || fail "$design has no bench top, files, workload run or clock period"
  echo "bench_figures: building $top with Verilator from ${#sources[@]} files"
  status=0
  timeout "$time_limit" verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$work/obj" -o bench -j 4 --build-jobs 4 "${includes[@]}" \
    models/*.sv "$cells" "${sources[@]}" > "$work/build.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]]; then
    grep -E '%Error' "$work/build.log" | head -n 20 || tail -n 20 "$work/build.log"
    fail "the bench did not build (exit $status), see $work/build.log"
  fi

  # Run the workload at the core clock period
  log=$work/workload.log
  echo "bench_figures: running $plusargs +period_ns=$period"
  status=0
  timeout "$time_limit" "$work/obj/bench" $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] || { tail -n 20 "$log"; fail "the workload run stopped with exit $status, see $log"; }
fi

# Read the figures
period=$(sed -nE 's/^crm_tb: test workload, [^,]*, clk period ([0-9.]+) ns.*/\1/p' "$log" | tail -n 1)
line_length=$(sed -nE 's/^workload: .* lines of ([0-9]+) pixels.*/\1/p' "$log" | tail -n 1)
read -r pixels cycles latency < <(sed -nE 's/^workload: ([0-9]+) pixels in ([0-9]+) cycles, latency ([0-9]+) cycles$/\1 \2 \3/p' "$log" | tail -n 1) || true
peak=$(sed -nE 's/^FIGURE peak_mpixels_per_s ([0-9.]+)$/\1/p' "$log" | tail -n 1)
[[ -n $period ]] || fail "no 'crm_tb: test workload' line with the clk period"
[[ -n $line_length ]] || fail "no 'workload: ... lines of N pixels' line"
[[ -n ${latency:-} ]] || fail "no 'workload: N pixels in C cycles, latency L cycles' line"
[[ -n $peak ]] || fail "no 'FIGURE peak_mpixels_per_s' line"
grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log" || fail "the workload run did not pass, so its figures do not count"
echo "bench_figures: $pixels pixels in $cycles cycles at $period ns, latency $latency cycles, lines of $line_length pixels"

# Hold the figures to the limits
status=0
awk -v pixels="$pixels" -v cycles="$cycles" -v period="$period" -v peak="$peak" -v limit="$min_mpixels" '
  BEGIN {
    derived = 1000 / period * pixels / cycles
    printf "bench_figures: peak throughput %.1f Mpixel/s (%.1f from the counts), at least %d needed\n", peak, derived, limit
    if (cycles <= 0 || (derived - peak) > 0.051 || (peak - derived) > 0.051) { print "bench_figures: the figure does not follow from the counts"; exit 1 }
    if (peak < limit) { print "bench_figures: throughput below the limit"; exit 1 }
  }' || status=1
limit=$((line_length + latency_margin))
echo "bench_figures: latency $latency cycles, at most $limit (one line plus $latency_margin)"
if [[ $latency -gt $limit ]]; then
  echo "bench_figures: latency above the limit"
  status=1
fi
[[ $status -eq 0 ]] || fail "a figure misses its limit"
echo "bench_figures: PASS"
