#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count of steps.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
jobs="${JOBS:-12}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# LOCKED LIMITS
# The sign-off limits are the specification's, copied unchanged. The function checks run on the
# released top below; release 1.1's RTL and bench in rtl/ and tb/ are frozen, and only their design
# description is checked here, since a run that judges nothing fails where no lock is beside the checkout.
step lock signoff run signoff/window_engine.toml --only lock,design -j "$jobs" --out build/signoff/ci-lock

# RELEASED TOP FUNCTION
# The release 1.2 and 1.3 patches applied to a copy of the frozen RTL and bench, which the function
# checks read. The new tests of release 1.3 must also fail on release 1.2's RTL.
step eco13-src make eco13-src
step eco13-function signoff run signoff/window_engine_eco13.toml --only design,bench,mutants,coverage -j "$jobs" \
  --out build/signoff/ci-eco13-function
step eco13-bench-frozen make eco13-bench-frozen THREADS="$threads"

# BANK THROUGH PLACEMENT
# The placement stage stops on warnings while the constraints are read, on unconstrained
# endpoints, on illegal placement and on supply pins that reach no grid.
step bank-place make place LEVEL=window_bank THREADS="$threads"
step bank-views make bank-views ABSTRACT_STAGE=place THREADS="$threads"
step bank-early signoff run signoff/window_bank.toml --early build/window_bank/place.odb -j "$jobs" \
  --out build/signoff/ci-early-bank

# TOP CONSTRAINTS ON ITS NETLIST
step top-synth make synth LEVEL=window_engine THREADS="$threads"
step top-early signoff run signoff/window_engine.toml --early build/window_engine/synth.v -j "$jobs" \
  --out build/signoff/ci-early-top

# FLOORPLAN AND SCAN TARGETS
step floorplan-bank make check-floorplan-bank THREADS="$threads"
step floorplan-bad-input make check-floorplan-case THREADS="$threads"

# PROJECT CHECKS ON BAD INPUTS
step checks-bad-inputs make checks-bad-inputs THREADS="$threads"

# FOUR-STATE SIMULATION
step xsim-bank make xsim LEVEL=window_bank XSIM_NETLIST=build/window_bank/place.v
step xsim-bad-input make xsim-bad-input

echo "$passed passed, $failed failed"
exit $((failed > 0))
