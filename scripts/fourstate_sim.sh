#!/bin/bash
# usage: scripts/fourstate_sim.sh WORK [PLUSARG...]
set -o pipefail
work=${1:?usage: scripts/fourstate_sim.sh WORK [PLUSARG...]}
shift

fail() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}

[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  tests/fourstate/bdf_fourstate_tb.sv
  rtl/*.sv
  "$srams"/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  "$srams"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$srams"/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  "$srams"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  "$cells"/sg13g2_stdcell.v
  "$cells"/sg13g2_udp.v
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done
mkdir -p "$work"

# Icarus has no concurrent assertions, so they are left out; the bench on Verilator runs them
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s bdf_fourstate_tb -o "$work/fourstate.vvp" \
  "${sources[@]}" > "$work/compile.log" 2>&1 || { grep -v "sorry" "$work/compile.log" | tail -20; fail "iverilog failed, see $work/compile.log"; }

timeout 1800 vvp -n "$work/fourstate.vvp" "$@" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no result within 1800 s, see $work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with exit code $status, see $work/run.log"

grep -E "^(UNKNOWN|FOURSTATE)" "$work/run.log"
grep -q "^FOURSTATE PASS$" "$work/run.log"
