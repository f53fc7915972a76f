#!/usr/bin/env bash
# Murphi model runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/formal
time_limit=300

# Each run: name, model, expected result (pass or the failing property), constant settings
runs=(
  "pipeline_running|window_pipeline|pass|MID_STREAM_STARTS=false"
  "pipeline_restarts|window_pipeline|pass|PCT_DEPTH=2"
  "pipeline_reset|window_pipeline|pass|FROM_RESET=true MID_STREAM_STARTS=false"
  "pipeline_four_groups|window_pipeline|pass|GROUP_COUNT=4 DELAY_MAX=22 OUTPUT_DELAY=35 WINDOW_ROWS=64 MID_STREAM_STARTS=false PCT_DEPTH=2"
  "start_queue|start_queue|pass|"
)

# Each fault must give a counterexample for the named property
faults=(
  "short_delay|window_pipeline|gather reads a row before its real write|MID_STREAM_STARTS=false DELAY_0=8"
  "short_output_delay|window_pipeline|output read misses a correction|MID_STREAM_STARTS=false OUTPUT_DELAY=27"
  "even_output_delay|window_pipeline|one read per bank per cycle|MID_STREAM_STARTS=false OUTPUT_DELAY=30"
  "unarbitrated_table|window_pipeline|one write per bank per cycle|MID_STREAM_STARTS=false TABLE_WAITS_FOR_PORT=false REAL_WRITE_STAGE=11"
  "late_correction|window_pipeline|table entry waits more than one cycle|MID_STREAM_STARTS=false CORRECTION_STAGE=12"
  "table_depth_1|window_pipeline|table overflow|MID_STREAM_STARTS=false PCT_DEPTH=1"
  "no_prestart_rule|window_pipeline|correction lands on a word that expects none|PCT_DEPTH=2 PRESTART_FAILS=false"
  "no_start_after_reset|window_pipeline|gather reads a row before its real write|FROM_RESET=true MID_STREAM_STARTS=false RESET_STARTS_STREAM=false"
  "early_output|window_pipeline|output read of a row never written|FROM_RESET=true MID_STREAM_STARTS=false RESET_HOLDS_OUTPUT=false"
  "close_starts|start_queue|start queue overflow|START_SPACING=7"
  "push_before_pop|start_queue|start queue overflow|POP_BEFORE_PUSH=false"
  "short_start_tag|start_queue|out_start|TAG_ROWS=16"
)

# The least delays that the schedule allows
margins=(
  "delay_10|window_pipeline|pass|MID_STREAM_STARTS=false DELAY_0=10"
  "output_delay_29|window_pipeline|pass|MID_STREAM_STARTS=false OUTPUT_DELAY=29"
)

usage() {
  echo "usage: $0 [--faults | --margins | --all]" >&2
  exit 2
}

selected=("${runs[@]}")
case "${1:-}" in
  "") ;;
  --faults) selected=("${faults[@]}") ;;
  --margins) selected=("${margins[@]}") ;;
  --all) selected=("${runs[@]}" "${faults[@]}" "${margins[@]}") ;;
  *) usage ;;
esac

# Check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "run_models: rumur not found; install the Debian package rumur" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "run_models: no C compiler (cc) found" >&2
  exit 1
fi
mkdir -p "$work"

failures=0
for entry in "${selected[@]}"; do
  IFS='|' read -r name model expected settings <<<"$entry"
  echo "== $name ($model, expect: $expected)"

  # Copy the model with its constants set
  source_file=$root/formal/$model.m
  model_file=$work/$name.m
  cp "$source_file" "$model_file"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $constant : " "$model_file"; then
      echo "run_models: $model has no constant $constant" >&2
      exit 1
    fi
    sed -i -E "s/^  $constant : .*;/  $constant : $value;/" "$model_file"
    echo "   $constant = $value"
  done

  # Generate and compile the checker
  echo "   generating and compiling"
  rumur --quiet --threads 1 --output "$work/$name.c" "$model_file"
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  # Run the checker
  echo "   checking (limit $time_limit s)"
  log=$work/$name.log
  start=$(date +%s)
  status=0
  timeout "$time_limit" "$work/$name" >"$log" 2>&1 || status=$?
  elapsed=$(( $(date +%s) - start ))
  summary=$(grep -E "states, .* rules fired" "$log" | tail -n 1 | sed -E 's/^[[:space:]]+//; s/\.$//') || true
  echo "   ${summary:-no summary} (wall ${elapsed} s)"

  if [ "$status" -eq 124 ]; then
    echo "   FAIL: time limit of $time_limit s reached"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "   PASS"
    else
      grep -E "failed|not hit|deadlock" "$log" | head -n 3 | sed 's/^/   /' || true
      echo "   FAIL: see $log"
      failures=$((failures + 1))
    fi
  else
    message=$(grep -E "(Assertion|Invariant) failed" "$log" | head -n 1 | sed -E 's/^[[:space:]]+//') || true
    steps=$(grep -c "^Rule .* fired\.$" "$log") || true
    if [ "$status" -ne 0 ] && grep -qF "$expected" <<<"$message"; then
      echo "   counterexample as expected, $steps steps: $message"
    else
      echo "   FAIL: expected a counterexample for \"$expected\", got: ${message:-none}"
      failures=$((failures + 1))
    fi
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures run(s) failed"
  exit 1
fi
echo "run_models: all runs as expected"
