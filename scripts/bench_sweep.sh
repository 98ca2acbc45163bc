#!/usr/bin/env bash
# Usage: SWEEP_COMMAND="SIMULATOR ..." bench_sweep.sh OUT JOBS SEEDS RANDOM_SEEDS TEST...
# Runs every TEST of the bench with seeds 1 to SEEDS, and the test 'random' with seeds 1 to
# RANDOM_SEEDS, JOBS at a time, each with its log in OUT. SWEEP_COMMAND runs the bench and takes
# plusargs after it. The first run goes alone, so that the others find the simulator's build
# made. A run passes only when its log ends in BENCH PASS and holds no BENCH FAIL; a missing
# command, log or verdict fails.
set -u
out=$1 jobs=$2 seeds=$3 random_seeds=$4
shift 4
[ -n "${SWEEP_COMMAND:-}" ] || { echo "SWEEP FAIL no SWEEP_COMMAND"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
{
  for test in "$@"; do
    [ "$test" = random ] && continue
    for seed in $(seq 1 "$seeds"); do echo "$test $seed"; done
  done
  for seed in $(seq 1 "$random_seeds"); do echo "random $seed"; done
} > "$out/runs.txt"
export SWEEP_COMMAND SWEEP_OUT=$out
# shellcheck disable=SC2016
one_run='
  log="$SWEEP_OUT/$0_$1.log"
  $SWEEP_COMMAND +test="$0" +seed="$1" +period_ns=1.111 > "$log" 2>&1
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $0 $1"
  else
    echo "FAIL $0 $1 $(grep -m 1 "BENCH FAIL\|Error\|rror:" "$log" | cut -c 1-160)"
  fi'
head -n 1 "$out/runs.txt" | xargs -n 2 sh -c "$one_run" > "$out/verdicts.txt" 2>&1
tail -n +2 "$out/runs.txt" | xargs -P "$jobs" -n 2 sh -c "$one_run" >> "$out/verdicts.txt" 2>&1
runs=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^PASS ' "$out/verdicts.txt")
sort -k2,2 -k3,3n "$out/verdicts.txt" | grep -v '^PASS ' | head -n 20
elapsed=$(( $(date +%s) - start ))
if [ "$passed" -eq "$runs" ] && [ "$runs" -gt 0 ]; then
  echo "SWEEP PASS $passed of $runs runs, $elapsed s"
else
  echo "SWEEP FAIL $passed of $runs runs passed, $elapsed s"
  exit 1
fi
