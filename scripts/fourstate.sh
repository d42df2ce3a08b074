#!/usr/bin/env bash
# Four-state reset check of sic_demod in Icarus: scripts/fourstate.sh [CASE_DIR]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/orfs/results/ihp-sg13g2
# netlist (synthesized, both levels) or rtl
source_kind=${FOURSTATE_SOURCE:-netlist}
top_netlist=${TOP_NETLIST:-$results/sic_demod/base/1_2_yosys.v}
partition_netlist=${PARTITION_NETLIST:-$results/user_demod/base/1_2_yosys.v}
case_dir=${1:-}
work=$root/build/sims/fourstate_$source_kind${case_dir:+_$(basename "$case_dir")}
log=$work/fourstate.log
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

verdict() {
  echo "fourstate: $1" | tee -a "$log"
}

mkdir -p "$work"
: > "$log"

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    verdict "FAIL ($tool not found)"
    exit 1
  fi
done

# Kit cells with a clock-to-Q of 0.1 ns
# With zero-delay flops, a flop behind a clock gate samples its neighbours'
# new values in the same time step, so every Q and Q_N gets a small delay.
cells=$work/sg13g2_stdcell_delayed.v
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
if ! grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$cells"; then
  verdict "FAIL (no flop output found to delay in the kit's cell models)"
  exit 1
fi

sram=$kit/sg13g2_sram/verilog
sources=(
  "$cells"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
case $source_kind in
  rtl)
    sources+=("$root"/rtl/*.sv)
    ;;
  netlist)
    for netlist in "$top_netlist" "$partition_netlist"; do
      if [ ! -s "$netlist" ]; then
        verdict "FAIL (no netlist $netlist)"
        exit 1
      fi
    done
    sources+=("$top_netlist" "$partition_netlist")
    ;;
  *)
    verdict "FAIL (FOURSTATE_SOURCE must be rtl or netlist, not $source_kind)"
    exit 1
    ;;
esac

# Bench options of a case, one or more a line
plusargs=()
if [ -n "$case_dir" ]; then
  if [ ! -f "$case_dir/plusargs" ]; then
    verdict "FAIL (no plusargs file in $case_dir)"
    exit 1
  fi
  read -r -a plusargs < <(grep -v '^#' "$case_dir/plusargs" | tr '\n' ' ')
fi

echo "source: $source_kind" >> "$log"
[ "$source_kind" = netlist ] && echo "netlists: $top_netlist $partition_netlist" >> "$log"
echo "plusargs: ${plusargs[*]:-none}" >> "$log"

# Build
# The kit's cell models carry specify blocks that Icarus only partly reads;
# those notes are dropped from the log.
start=$(date +%s)
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
    "$root/tb/own/fourstate_tb.sv" "${sources[@]}" 2>&1 \
    | grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_' >> "$log"; then
  :
fi
if [ ! -s "$work/fourstate.vvp" ] || grep -q 'error' "$log"; then
  grep -m 20 'error' "$log"
  verdict "FAIL (Icarus did not build the $source_kind bench)"
  exit 1
fi
built=$(date +%s)

# Run
rm -f "$work/run.out"
timeout 3600 vvp -n "$work/fourstate.vvp" "${plusargs[@]}" > "$work/run.out" 2>&1
status=$?
cat "$work/run.out" >> "$log"
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s" >> "$log"

last=$(grep -E '^FOURSTATE (PASS|FAIL)' "$work/run.out" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  verdict "FAIL (simulation ended with status $status and no verdict, see $log)"
  exit 1
fi
if [ "$last" != "FOURSTATE PASS" ]; then
  grep -m 10 '^ERROR' "$work/run.out"
  count=${last#FOURSTATE FAIL (}
  verdict "FAIL ($source_kind, ${count%)}, see $log)"
  exit 1
fi
verdict "PASS ($source_kind, $(grep '^checked' "$work/run.out"), $((finished - start)) s)"
