#!/bin/bash
# usage: scripts/own/stall_phases.sh [--design NAME] [--lanes 8|4] [--fault NAME]
# NAME is a patch in tests/unit/faults/, applied to a copy of rtl/ under build/own/.
set -u
cd "$(dirname "$0")/../.."

design=dbf
lanes_list=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --lanes) lanes_list="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) echo "FAIL stall phases: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL stall phases: $*"
  exit 1
}

# the unit bench has no top, so a design only chooses its lane counts
out=build/own/stall
case "$design" in
  dbf) lanes_list="${lanes_list:-8 4}" ;;
  dbf8) lanes_list="${lanes_list:-8}"; out=build/own/dbf8/stall ;;
  *) fail "unknown design $design" ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
sram="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"

rtl=rtl
if [ -n "$fault" ]; then
  out=$out/fault-$fault
  rm -rf "$out"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "tests/unit/faults/$fault.patch" || fail "patch $fault does not apply"
  rtl=$out/rtl
fi
mkdir -p "$out"

sources="tests/unit/dbf_stall_tb.sv tests/unit/sg13g2_slgcp_1.v
  $rtl/dbf_clock_gate.v $rtl/dbf_sram_256x48.v $rtl/dbf_sram_256x64.v $rtl/dbf_ctb.v $rtl/dbf_coef.v
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verdicts=""
for lanes in $lanes_list; do
  log=$out/lanes$lanes.log
  iverilog -g2012 -DFUNCTIONAL -s dbf_stall_tb -P dbf_stall_tb.LANES=$lanes -o "$out/lanes$lanes.vvp" $sources \
    > "$out/lanes$lanes.compile.log" 2>&1 || { cat "$out/lanes$lanes.compile.log"; fail "lanes $lanes does not compile"; }
  timeout 600 vvp -n "$out/lanes$lanes.vvp" > "$log" 2>&1
  status=$?
  grep -v "^VCD\|finish called\|^PASS\|^FAIL" "$log" | tail -n 14
  last=$(grep -E "^(PASS|FAIL) " "$log" | tail -n 1)
  [ $status -eq 0 ] || fail "lanes $lanes: simulator exit $status (124 is the time-out)"
  case "$last" in
    PASS*) verdicts="$verdicts lanes $lanes (${last#*: })," ;;
    FAIL*) fail "lanes $lanes: ${last#FAIL }" ;;
    *) fail "lanes $lanes: no verdict in $log" ;;
  esac
done

echo "PASS stall phases:${verdicts%,}${fault:+ (fault $fault)}"
