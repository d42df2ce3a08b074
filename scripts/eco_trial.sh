#!/usr/bin/env bash
# Trial synthesis of the late change against the frozen partition
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/eco_trial}
patch_file=${2:-eco/supp_weight.patch}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

rm -rf "$out"
mkdir -p "$out/frozen" "$out/changed"
cp -r rtl "$out/frozen/"
cp -r rtl "$out/changed/"
patch -s -d "$out/changed" -p1 < "$patch_file"

# Same mapping for both copies
for copy in frozen changed; do
  (cd "$out/$copy" && TMPDIR=/tmp yosys -q -l synth.log -p "
    read_liberty -lib $lib
    read_liberty -lib $sram_lib
    read_slang rtl/*.sv --top user_demod --keep-hierarchy
    synth -top user_demod
    dfflibmap -liberty $lib
    abc -liberty $lib
    opt_clean
    tee -o stat.txt stat")
  awk '/^=== / {keep = ($2 ~ /^ctx/)} keep' "$out/$copy/stat.txt" > "$out/$copy/ctx.txt"
done

cells() {
  awk '/^ +[0-9]+ +([0-9.E+]+ +)?cells$/ {n = $1} END {if (n == "") exit 1; print n}' "$1"
}

# The change sits in ctx alone, so the other modules map the same and the
# difference of ctx is the change; the whole partition gives the 3% limit.
frozen=$(cells "$out/frozen/stat.txt") || { echo "ECO TRIAL FAIL: no cell count for the frozen copy"; exit 1; }
frozen_ctx=$(cells "$out/frozen/ctx.txt") || { echo "ECO TRIAL FAIL: no ctx count for the frozen copy"; exit 1; }
changed_ctx=$(cells "$out/changed/ctx.txt") || { echo "ECO TRIAL FAIL: no ctx count for the changed copy"; exit 1; }
delta=$((changed_ctx - frozen_ctx))
limit=$((frozen * 3 / 100))
echo "frozen partition cells   $frozen"
echo "frozen ctx cells         $frozen_ctx"
echo "changed ctx cells        $changed_ctx"
echo "difference               $delta"
echo "3% of the partition      $limit"
if [ ${delta#-} -le $limit ]; then
  echo "ECO TRIAL PASS"
else
  echo "ECO TRIAL FAIL"
  exit 1
fi
