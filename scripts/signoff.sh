#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks, on the built layouts
# Every step runs even when an earlier one fails; the summary lists each one.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/signoff_all
mkdir -p $out
failed=0
summary=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    summary+=("pass  $name ($((SECONDS - start)) s)")
  else
    summary+=("FAIL  $name ($((SECONDS - start)) s), see $out/$name.log")
    failed=$((failed + 1))
  fi
}

# The sign-off command, partition first: the top's levels check reads its verdict
# The top's DRC runs its decks in parallel at 8 to 16 GB each, and four at a
# time ran out of the machine's 48 GB (runs/top_signoff.rst), so the top's
# run takes two cores.
top_variant=${TOP_VARIANT:-teco7}
step signoff_user_demod signoff run signoff/user_demod.toml --record -j $cores
step signoff_sic_demod signoff run signoff/sic_demod.toml --record -D variant=$top_variant -j 2
# The late change: the partition after the weight ECO, and the top on it
step signoff_user_demod_eco signoff run signoff/user_demod_eco.toml --record -j $cores
step signoff_sic_demod_eco signoff run signoff/sic_demod_eco.toml --record -D start=$top_variant -j 2

# Floorplan and scan targets of both placed levels
step check_floorplan make --no-print-directory check-floorplan

# Own checks on the final layouts, before the weight ECO and after it
for set in frozen weight; do
  step flat_timing_$set make --no-print-directory check-flat CHECK_SET=$set
  step port_budgets_$set make --no-print-directory check-budgets CHECK_SET=$set
  step ir_drop_$set make --no-print-directory check-ir CHECK_SET=$set FLOW_VARIANT=$top_variant
  step antenna_strict_$set make --no-print-directory check-antenna-strict CHECK_SET=$set FLOW_VARIANT=$top_variant
  step scan_shift_$set make --no-print-directory check-scan CHECK_SET=$set FLOW_VARIANT=$top_variant
done
step outline make --no-print-directory check-outline
step drc_markers make --no-print-directory check-drc-markers
step four_state make --no-print-directory check-four-state
step rtl_assertions make --no-print-directory check-rtl

# Each own check on its wrong input
step own_faults make --no-print-directory check-own-faults

for line in "${summary[@]}"; do
  echo "$line"
done
for level in user_demod sic_demod user_demod_eco sic_demod_eco; do
  echo "$level: $(tail -1 $out/signoff_$level.log)"
done
echo "$failed of ${#summary[@]} steps failed"
[ $failed -eq 0 ]
