#!/usr/bin/env bash
# Builds both levels to GDS from the committed files, applies the release 1.2 and 1.3 ECOs to the
# top, runs the sign-off command on the bank and the changed top and then the project's own checks,
# sets the manufacturer identity on a copy in metal and signs that off, checks the layout rules of
# each GDS over the whole die, and ends with the count of steps.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
jobs="${JOBS:-$threads}"
# RELEASE=1 judges both levels against the release bars, under which nothing may be open.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
out=build/signoff-steps
mkdir -p "$out"
results="$out/results.txt"
: > "$results"

# Each step's verdict goes to the results file, so that steps run in the background count too.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" | tee -a "$results"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s)" | tee -a "$results"
    tail -n 25 "$out/$name.log"
  fi
}


# BANK
step bank-flow make bank THREADS="$threads"

# The bank's sign-off and checks run beside the top's flow, which reads only the bank's views. The
# top's sign-off waits for them, since it reads the bank's verdict.
(
  step bank-signoff signoff run signoff/window_bank.toml -j "$jobs" "${release[@]}"
  step bank-checks make checks LEVEL=window_bank THREADS="$threads"
  step bank-scan make scan-sim LEVEL=window_bank SCAN_STAGE=final
  step bank-xsim make xsim LEVEL=window_bank
  step bank-rules make layout-rules LEVEL=window_bank THREADS="$threads"
) &
bank_steps=$!

# TOP
# Release 1.1's top is rebuilt from the frozen files, the release 1.2 ECO changes it in build/eco, and
# the release 1.3 ECO changes that in build/eco13. Each is a build folder of its own that links the
# bank.
step top-flow make top THREADS="$threads"
step eco-flow make eco-functional THREADS="$threads"
step eco13-flow make eco13-functional THREADS="$threads"

wait "$bank_steps"
eco=build/eco13
for folder in $eco build/identity; do
  mkdir -p $folder/signoff
  ln -sfn ../../signoff/window_bank $folder/signoff/window_bank
done

# SIMULATIONS AND HAND-OFF
# These read the final netlist and database alone, so they run beside the rest.
(
  step top-scan make scan-sim LEVEL=window_engine SCAN_STAGE=final BUILD=$eco
  step top-xsim make xsim LEVEL=window_engine BUILD=$eco
  step top-bist make bist-sim BUILD=$eco BIST_PACKAGE=$eco/src/rtl/common/window_pkg.sv
  step top-idcode make idcode-read IDCODE_NETLIST=$eco/window_engine/final.v
  step handoff make handoff HANDOFF_TOP_DIR=$eco/window_engine THREADS="$threads"
) &
simulation_steps=$!

# MANUFACTURER IDENTITY
# The test value 0x555 is set in metal on a copy of the released top. Its detailed route needs about
# half the machine's memory, so it runs before the top's sign-off, and its own sign-off beside it.
step identity-flow make idcode MANUFACTURER=0x555
(
  step identity-read make idcode-read IDCODE_NETLIST=build/identity/window_engine/final.v IDCODE_EXPECT=25E01AAB \
    IDCODE_WORK=build/identity/idcode_read
  step identity-signoff make idcode-signoff MANUFACTURER=0x555 THREADS="$jobs" SIGNOFF_OPTIONS="${release[*]}"
  step identity-rules make layout-rules LEVEL=window_engine BUILD=build/identity RULES_NAME=identity \
    CHECK_BUILD=build/checks THREADS="$threads"
) &
identity_steps=$!

step top-signoff signoff run signoff/window_engine_eco13.toml -j "$jobs" --out $eco/signoff/window_engine "${release[@]}"
step top-checks make checks LEVEL=window_engine BUILD=$eco THREADS="$threads"

# ACROSS THE HIERARCHY
# Flat timing reads the netlists that the sign-off wrote.
step flat-timing make flat-timing BUILD=$eco THREADS="$threads"

# LAYOUT RULES OVER THE WHOLE DIE
# The sign-off command checks a large die's rules in a sample of windows.
step top-rules make layout-rules LEVEL=window_engine BUILD=$eco RULES_NAME=eco13 CHECK_BUILD=build/checks \
  THREADS="$threads"
wait "$simulation_steps" "$identity_steps"

# Twenty-two steps: a background step that never reported counts as a failure.
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed of 22 steps"
[ "$passed" -eq 22 ] && [ "$failed" -eq 0 ]
