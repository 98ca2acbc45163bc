#!/usr/bin/env bash
# Every step runs, and the last line counts them: a failure here is the next work, not a reason
# to stop.
set -u
cd "$(dirname "$0")/.."

OUT=${BUILD:-build}/signoff_all
mkdir -p "$OUT"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), see $OUT/$name.log"
  fi
  grep -E '^SIGNOFF ' "$OUT/$name.log" || true
}

# LAYOUTS
step slice_layout make final-rre_slice views-rre_slice
step top_layout make final-methone_rre

# OWN CHECKS
# They run ahead of the sign-off command, whose fault check plants a bad input for each of them
# in a copy of the built files.
step own_checks make verif-layout
step flat_timing make flat-timing
step floorplan make check-floorplan-methone_rre

# SIGN-OFF
# Whole runs write to the command's own folders (build/signoff/NAME), where the top's levels
# check finds the slice's verdict.
step slice_signoff signoff run signoff/rre_slice.toml
step top_signoff signoff run signoff/methone_rre.toml
step ir_split make ir-split

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
