#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# Landing checks with a pass and fail count
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "$OUT/$name.log"
}

# Reference model
step model python3 -m pytest -q model

# Function checks of the sign-off command
step function signoff run signoff/thp_tributary.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$OUT/signoff_function"

# Release 1.1.2's model and function checks, on the patched copy
step model_r112 make read_model
step function_r112 signoff run signoff/thp_tributary_r112.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$OUT/signoff_function_r112"

# Four-state reset check on release 1.1.2's RTL
step xcheck make xcheck_r112

# Clock gate rules at every clock gate cell
step gatecheck make gatecheck

# Flow at full size through detailed routing and the timing ECO
step flow make eco

# Routed database against the constraints, the layout rules and the open items
step gate make gate

# Routed netlist against the RTL
step equiv_routed make equiv_routed

# Floorplan and scan targets on the placed design
step floorplan make check

# Sign-off feed points against the floorplan's straps
step feeds make feeds

# Constraints and taps on the placed design
step early make early EARLY_OUT="$OUT/signoff_early"

# Vt share
step slvt make slvt

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
