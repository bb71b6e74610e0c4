#!/bin/bash
# usage: scripts/power_report.sh [--design NAME] --odb FILE (--views DIR | --estimate placement|global_routing) [--out DIR]
# DIR of --views holds NAME_slow.spef, NAME_typ.spef and NAME_fast.spef extracted from the same database.
set -u
cd "$(dirname "$0")/.."

design=dbf
odb=""
views=""
estimate=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --views) views="$2"; shift 2 ;;
    --estimate) estimate="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) echo "FAIL power report: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL power report: $*"
  exit 1
}

[ -n "$odb" ] || fail "no database given (--odb)"
[ -f "$odb" ] || fail "no $odb"
[ -z "$views" ] || [ -z "$estimate" ] || fail "--views and --estimate exclude each other"
if [ -n "$views" ]; then
  for corner in slow typ fast; do
    [ -s "$views/${design}_$corner.spef" ] || fail "no parasitics for the $corner corner ($views/${design}_$corner.spef)"
  done
  parasitics="extracted, $views/${design}_{slow,typ,fast}.spef"
  setting=DBF_POWER_VIEWS=$views
else
  case "$estimate" in
    placement|global_routing) ;;
    "") fail "no parasitics given (--views or --estimate)" ;;
    *) fail "unknown estimate $estimate, expected placement or global_routing" ;;
  esac
  [ -f "${FLOW_HOME:-/nonexistent}/platforms/ihp-sg13g2/setRC.tcl" ] || fail "no platform wire models under \$FLOW_HOME"
  parasitics="estimated from $estimate with flow/parasitics.tcl, typical corner the mean of slow and fast"
  setting=DBF_POWER_ESTIMATE=$estimate
fi
command -v tclsh > /dev/null || fail "tclsh not found"
if [ -z "$out" ]; then
  out=build/power/$(basename "$odb" .odb)
  [ "$design" = dbf ] || out=build/power/$design/$(basename "$odb" .odb)
fi

source scripts/power_common.sh
power_simulate "$odb" $out $design
power_sessions scripts/power_report.tcl $out $out/load.vcd $out/idle.vcd $setting
power_windows $out

tclsh scripts/power_table.tcl $out "$odb" "$parasitics" > $out/power_report.txt \
  || { cat $out/power_report.txt; fail "no table, see $out/power_report.txt"; }
cat $out/power_report.txt
echo "power report of $odb written to $out/power_report.txt"
