#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
FUNCTION_CHECKS=lock,design,bench,coverage,mutants
mkdir -p "$CI_DIR"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=$CI_DIR/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E '^(PASS|FAIL|SIGNOFF) ' "$log" | grep -v '^PASS  ' | head -n 20 || true
}

# A background step records its exit status, and is judged after the others.
background() {
  local name=$1
  shift
  echo "== $name (background): $*"
  ( local start=$SECONDS
    "$@" > "$CI_DIR/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$CI_DIR/$name.status" ) &
}

judge() {
  local name=$1
  local log=$CI_DIR/$name.log
  local status seconds
  read -r status seconds < "$CI_DIR/$name.status" || status=1
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds:-?} s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name, last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E '^(PASS|FAIL|SIGNOFF) ' "$log" | grep -v '^PASS  ' | head -n 20 || true
}

# FUNCTION
# The two levels' bench, coverage and mutation runs go on beside the layout steps.
background slice_function signoff run signoff/rre_slice.toml -j 4 --only "$FUNCTION_CHECKS" --out "$CI_DIR/signoff_slice_function"
background top_function signoff run signoff/methone_rre.toml -j 4 --only "$FUNCTION_CHECKS" --out "$CI_DIR/signoff_top_function"

# SLICE THROUGH GLOBAL PLACEMENT
step slice_place make ci-place-rre_slice
step slice_equivalence make equiv-rre_slice-placed
step slice_placed make place-rre_slice
step slice_early signoff run signoff/rre_slice.toml --early build/rre_slice/place/placed.def --out "$CI_DIR/signoff_slice_early"

# TOP ON THE SLICE'S VIEWS
# The slice's remaining stages take about two minutes, so the top is placed on
# real views and its floorplan is checked as placed.
step slice_views make views-rre_slice
step top_place make place-methone_rre
step top_early signoff run signoff/methone_rre.toml --early build/methone_rre/place/placed.def --out "$CI_DIR/signoff_top_early"
step floorplan make check-floorplan-methone_rre

wait
judge slice_function
judge top_function

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
