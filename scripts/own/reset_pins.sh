#!/bin/bash
# usage: scripts/own/reset_pins.sh [--design NAME] [--lanes 8|4] [--rtl DIR]
set -u
cd "$(dirname "$0")/../.."

design=dbf
lanes_list=""
rtl=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --lanes) lanes_list="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    *) echo "FAIL reset pins: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL reset pins: $*"
  exit 1
}

# the bench instantiates dbf, so a design only chooses its lane counts
out=build/own/reset_pins
case "$design" in
  dbf) lanes_list="${lanes_list:-4 8}" ;;
  dbf8) lanes_list="${lanes_list:-8}"; out=build/own/dbf8/reset_pins ;;
  *) fail "unknown design $design" ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
sram="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"
mkdir -p "$out"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
sources="tests/unit/dbf_reset_tb.sv tests/unit/sg13g2_slgcp_1.v ${rtl_files//rtl\//$rtl/}
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verdicts=""
for lanes in $lanes_list; do
  log=$out/lanes$lanes.log
  iverilog -g2012 -DFUNCTIONAL -s dbf_reset_tb -P dbf_reset_tb.LANES=$lanes -o "$out/lanes$lanes.vvp" $sources \
    > "$out/lanes$lanes.compile.log" 2>&1 || { cat "$out/lanes$lanes.compile.log"; fail "lanes $lanes does not compile"; }
  timeout 900 vvp -n "$out/lanes$lanes.vvp" > "$log" 2>&1
  status=$?
  grep -v "^VCD\|finish called\|^PASS\|^FAIL" "$log" | tail -n 12
  last=$(grep -E "^(PASS|FAIL) " "$log" | tail -n 1)
  [ $status -eq 0 ] || fail "lanes $lanes: simulator exit $status (124 is the time-out)"
  case "$last" in
    PASS*) verdicts="$verdicts lanes $lanes (${last#*: })," ;;
    FAIL*) fail "lanes $lanes: ${last#FAIL reset pins: }" ;;
    *) fail "lanes $lanes: no verdict in $log" ;;
  esac
done

echo "PASS reset pins:${verdicts%,}"
