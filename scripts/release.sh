#!/usr/bin/env bash
# make signoff: both levels from the checkout to their final layouts, before
# and after the weight ECO, then the sign-off command on all four and the
# project's own checks.
#
# Parts that do not depend on each other run side by side. Each flow keeps
# its pinned thread count (NUM_CORES, 8, for the partition, its ECO rounds
# and the top; 3 for the weight ECO), since the flow repeats exactly only at
# a fixed count; running parts beside each other changes no result.
#
#   1  the partition: base, its three ECO rounds to eco5, eco5's views
#   2  beside each other: the top to TOP_VARIANT (its flow and ECO chain,
#      8 threads); the partition's sign-off run (4); the weight ECO and its
#      sign-off run (3)
#   3  beside each other: the top's sign-off run and the top on the changed
#      partition with its sign-off run (2 each: the top's DRC decks take 8
#      to 16 GB each, runs/top_signoff.rst), and the checks that read no
#      sign-off run
#   4  the own checks that read the sign-off runs, the two strict antenna
#      decks beside the rest, each own check on its wrong input, and the
#      hand-off views of both levels (make handoff)
#
# Every step whose inputs exist runs even when another failed; a step whose
# input failed is listed as not run. The checks in 4 need the layouts built,
# not a passing sign-off run: the top on the changed partition ends OPEN on
# its frozen item (signoff/pending), and a run that wrote no files makes the
# checks that read it fail. build/signoff_all/steps.txt lists each
# step with its start, end and verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
top_variant=${TOP_VARIANT:-neco3}
out=build/signoff_all
rm -rf $out
mkdir -p $out/status
started=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS t0
  t0=$(date -u +%FT%TZ)
  if "$@" > $out/$name.log 2>&1; then
    echo pass > $out/status/$name
  else
    echo fail > $out/status/$name
  fi
  echo "$(cat $out/status/$name) $name $t0 $(date -u +%FT%TZ) $((SECONDS - start)) s" >> $out/steps.txt
  [ "$(cat $out/status/$name)" = pass ]
}

# A step whose input failed is not run, and counts as failed
after() {
  local needed name=$1
  shift
  for needed in $1; do
    if [ "$(cat $out/status/$needed 2>/dev/null)" != pass ]; then
      echo fail > $out/status/$name
      echo "notrun $name (needs $needed)" >> $out/steps.txt
      return 1
    fi
  done
  shift
  step $name "$@"
}

# 1: the partition
step partition make --no-print-directory release-partition NUM_CORES=$cores

# 2: the top, the partition's sign-off run, the weight ECO
(
  after top "partition" make --no-print-directory release-top NUM_CORES=$cores
) &
(
  after signoff_user_demod "partition" signoff run signoff/user_demod.toml --record -j 4
) &
(
  after weight "partition" make --no-print-directory release-weight NUM_CORES=$cores
  after signoff_user_demod_eco "weight" signoff run signoff/user_demod_eco.toml --record -j 3
) &
wait

# 3: the top's sign-off runs (its levels item reads the partition's record),
# and the checks that read the layouts only
(
  after signoff_sic_demod "top signoff_user_demod" \
    signoff run signoff/sic_demod.toml --record -D variant=$top_variant -j 2
) &
(
  after top_weight "top weight" make --no-print-directory release-top-weight NUM_CORES=$cores
  after signoff_sic_demod_eco "top_weight signoff_user_demod_eco" \
    signoff run signoff/sic_demod_eco.toml --record -D start=$top_variant -j 2
) &
(
  after check_floorplan "top" make --no-print-directory check-floorplan
  after outline "top" make --no-print-directory check-outline
  after four_state "top" make --no-print-directory check-four-state
  step rtl_assertions make --no-print-directory check-rtl
) &
wait

# 4: own checks on the final layouts, before the weight ECO and after it
(
  after antenna_strict_frozen "top" \
    make --no-print-directory check-antenna-strict CHECK_SET=frozen FLOW_VARIANT=$top_variant
) &
(
  after antenna_strict_weight "top_weight" \
    make --no-print-directory check-antenna-strict CHECK_SET=weight FLOW_VARIANT=$top_variant
) &
(
  after flat_timing_frozen "top" make --no-print-directory check-flat CHECK_SET=frozen
  after port_budgets_frozen "top" make --no-print-directory check-budgets CHECK_SET=frozen
  after ir_drop_frozen "top" \
    make --no-print-directory check-ir CHECK_SET=frozen FLOW_VARIANT=$top_variant
  after scan_shift_frozen "top" \
    make --no-print-directory check-scan CHECK_SET=frozen FLOW_VARIANT=$top_variant
  after flat_timing_weight "top_weight" make --no-print-directory check-flat CHECK_SET=weight
  after port_budgets_weight "top_weight" make --no-print-directory check-budgets CHECK_SET=weight
  after ir_drop_weight "top_weight" \
    make --no-print-directory check-ir CHECK_SET=weight FLOW_VARIANT=$top_variant
  after scan_shift_weight "top_weight" \
    make --no-print-directory check-scan CHECK_SET=weight FLOW_VARIANT=$top_variant
  after drc_markers "top" make --no-print-directory check-drc-markers
  after own_faults "top" make --no-print-directory check-own-faults
  after handoff "top top_weight" make --no-print-directory handoff
) &
wait

cat $out/steps.txt
for level in user_demod sic_demod user_demod_eco sic_demod_eco; do
  echo "$level: $(tail -1 $out/signoff_$level.log 2>/dev/null || echo 'no run')"
done
failed=$(grep -lx fail $out/status/* | wc -l)
echo "$failed of $(ls $out/status | wc -l) steps failed, $(((SECONDS - started) / 60)) min"
[ "$failed" -eq 0 ]
