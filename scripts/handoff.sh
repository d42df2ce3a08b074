#!/usr/bin/env bash
# Hand-off views of both levels, before and after the weight ECO
set -uo pipefail
cd "$(dirname "$0")/.."

out=$HANDOFF
partition_root=$HANDOFF_PARTITION_ROOT
top_root=$HANDOFF_TOP_ROOT
signoff_runs=$HANDOFF_SIGNOFF
sessions=$HANDOFF_SESSIONS
leave_out=$HANDOFF_LEAVE_OUT
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export PROJECT_ROOT=$PWD

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# Sets: name, level, results folder, the make variables that select it, and
# the set whose partition models the top's timing model reads
sets=(
  "frozen/user_demod user_demod $partition_root/$HANDOFF_PARTITION HANDOFF_PARTITION_ROOT,HANDOFF_PARTITION -"
  "weight/user_demod user_demod $partition_root/$HANDOFF_PARTITION_ECO HANDOFF_PARTITION_ROOT,HANDOFF_PARTITION_ECO -"
  "frozen/sic_demod sic_demod $top_root/$HANDOFF_TOP HANDOFF_TOP_ROOT,HANDOFF_TOP frozen/user_demod"
  "weight/sic_demod sic_demod $top_root/$HANDOFF_TOP_ECO HANDOFF_TOP_ROOT,HANDOFF_TOP_ECO weight/user_demod"
)
names=$(for entry in "${sets[@]}"; do echo "${entry%% *}"; done)

for name in $leave_out; do
  grep -qx "$name" <<< "$names" || fail "HANDOFF_LEAVE_OUT names $name, which is none of" $names
done

left_out() {
  [[ " $leave_out " == *" $1 "* ]]
}

# Every database first, so that a missing one stops the run before any work
for entry in "${sets[@]}"; do
  read -r name level results variables partition <<< "$entry"
  left_out $name && continue
  for file in 6_final.odb 6_final.gds; do
    [ -s $results/$file ] || fail "$name: no $results/$file. Build it, select another variant" \
      "(${variables/,/ and }), or leave the set out with HANDOFF_LEAVE_OUT=$name"
  done
  if [ $partition != - ] && left_out $partition; then
    fail "$name: its timing model needs the partition's models of $partition, which HANDOFF_LEAVE_OUT leaves out"
  fi
done

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit+changes"
fi
rm -rf "${out:?}"
mkdir -p $out/logs
manifest=$out/MANIFEST.txt.part
echo "Hand-off views of sic_demod and user_demod, written by make handoff at commit $commit" > $manifest
echo >> $manifest
printf "%-52s %12s  %-14s %s\n" file bytes commit source >> $manifest

list() {
  local file=$1 source=$2
  [ -s $file ] || fail "$file was not written"
  printf "%-52s %12s  %-14s %s\n" ${file#$out/} $(stat -c %s $file) $commit "$source" >> $manifest
}

# The sign-off run whose layout came from this database and whose three
# extractions are newer than it
signoff_parasitics() {
  local level=$1 odb=$2 run source
  for run in $signoff_runs/$level*/; do
    [ -f $run/layout/export.tcl ] || continue
    source=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' $run/layout/export.tcl)
    [ -n "$source" ] && [ "$(realpath -q "$source")" = "$(realpath $odb)" ] || continue
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
      [ $run/parasitics/$corner.spef -nt $odb ] || continue 2
    done
    echo ${run%/}/parasitics
    return
  done
}

# One openroad session a log, with its variables, at most $sessions at once
pids=()
session() {
  local log=$1 script=$2
  shift 2
  while [ $(jobs -rp | wc -l) -ge $sessions ]; do
    sleep 2
  done
  env "$@" openroad -exit -no_init -threads 1 $script > $log 2>&1 &
  pids+=("$!:$log")
}
finish() {
  local job failed=0
  for job in "${pids[@]}"; do
    wait ${job%%:*} || { echo "handoff: session failed, see ${job#*:}" >&2; failed=$((failed + 1)); }
  done
  pids=()
  [ $failed -eq 0 ] || fail "$failed sessions failed"
}

for entry in "${sets[@]}"; do
  read -r name level results variables partition <<< "$entry"
  if left_out $name; then
    echo "left out: $name ($results, HANDOFF_LEAVE_OUT)" >> $manifest.left
    continue
  fi
  views=$out/$name
  logs=$out/logs/$name
  odb=$results/6_final.odb
  mkdir -p $views $logs
  echo "handoff: $name from $odb"

  # GDS
  cp $results/6_final.gds $views/$level.gds
  list $views/$level.gds $results/6_final.gds

  # Netlists, abstract, and the extraction where sign-off has none
  found=$(signoff_parasitics $level $odb)
  if [ -n "$found" ]; then
    for corner in slow typ fast; do
      cp $found/${corner}_*.spef $views/${level}_$corner.spef
      list $views/${level}_$corner.spef "$(ls $found/${corner}_*.spef) (sign-off extraction of $odb)"
    done
    session $logs/layout.log flow/scripts/handoff_layout.tcl HANDOFF_SOURCE=$odb HANDOFF_OUT=$views
  else
    session $logs/layout.log flow/scripts/handoff_layout.tcl HANDOFF_SOURCE=$odb HANDOFF_OUT=$views \
      HANDOFF_RULES=$rules HANDOFF_SPEF=$logs/extracted.spef
  fi
  finish
  for file in $level.v $level.pg.v $level.lef; do
    list $views/$file $odb
  done
  if [ -z "$found" ]; then
    grep -q "^\*D_NET" $logs/extracted.spef 2>/dev/null || fail "$name: the extraction found no routed net, see $logs/layout.log"
    # The names are flat, so a slash is part of a name, and the kit's rules
    # are nominal. Each corner's copy gets the divider and the capacitance
    # spread (12% up at slow, down at fast) of the sign-off extraction.
    for scale in slow:1.12 typ:1 fast:0.88; do
      sed -e '0,/^\*DIVIDER \/$/s//*DIVIDER |/' -e "0,/^\*C_UNIT 1 PF$/s//*C_UNIT ${scale#*:} PF/" \
        $logs/extracted.spef > $views/${level}_${scale%:*}.spef
      grep -m1 -q "^\*DIVIDER |" $views/${level}_${scale%:*}.spef || fail "$name: the extraction's divider is not /"
      grep -m1 -q "^\*C_UNIT ${scale#*:} PF" $views/${level}_${scale%:*}.spef || fail "$name: the extraction's C_UNIT is not 1 PF"
      list $views/${level}_${scale%:*}.spef "$odb (extract_parasitics, $(basename $rules))"
    done
    rm $logs/extracted.spef
  fi

  # Timing models, one corner a session, and constraints per mode
  partition_libs=()
  [ $partition != - ] && partition_libs=(HANDOFF_PARTITION_LIBS=$out/$partition)
  for corner in slow typ fast; do
    session $logs/liberty_$corner.log flow/scripts/handoff_timing.tcl HANDOFF_SOURCE=$odb HANDOFF_OUT=$views \
      HANDOFF_CORNER=$corner HANDOFF_SPEF=$views/${level}_$corner.spef "${partition_libs[@]}"
  done
  for mode in func shift; do
    session $logs/sdc_$mode.log flow/scripts/handoff_timing.tcl HANDOFF_SOURCE=$odb HANDOFF_OUT=$views \
      HANDOFF_CORNER=slow HANDOFF_MODE=$mode HANDOFF_SPEF=$views/${level}_slow.spef "${partition_libs[@]}"
  done
  finish
  for corner in slow typ fast; do
    list $views/${level}_$corner.lib "$odb, $(basename $views/${level}_$corner.spef)"
  done
  for mode in func shift; do
    list $views/$level.$mode.sdc "$odb, constraints/$level.$mode.sdc"
  done
done

[ -f $manifest.left ] && { echo; cat $manifest.left; } >> $manifest && rm $manifest.left

# The ECO keeps outline and pins, so each level's abstract should not change
for level in user_demod sic_demod; do
  [ -f $out/frozen/$level/$level.lef ] && [ -f $out/weight/$level/$level.lef ] || continue
  if cmp -s $out/frozen/$level/$level.lef $out/weight/$level/$level.lef; then
    printf "\nweight/$level/$level.lef is the same as frozen/$level/$level.lef\n" >> $manifest
  else
    printf "\nweight/$level/$level.lef differs from frozen/$level/$level.lef\n" >> $manifest
  fi
done
mv $manifest $out/MANIFEST.txt
cat $out/MANIFEST.txt
