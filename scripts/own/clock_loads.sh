#!/bin/bash
# usage: scripts/own/clock_loads.sh [--design NAME] [--odb FILE]
set -u
cd "$(dirname "$0")/../.."

design=dbf
odb=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    *) echo "FAIL clock loads: unknown option $1"; exit 2 ;;
  esac
done
odb=${odb:-build/$design/eco.odb}

fail() {
  echo "FAIL clock loads: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$odb" ] || fail "no $odb"
kit=${FLOW_HOME:-/nonexistent}/platforms/ihp-sg13g2
libs="$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ls build/flow/lib/*_typ_1p20V_25C.lib 2> /dev/null | tr '\n' ' ')"
[ -f "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ] || fail "no standard-cell Liberty under $kit"
[ "$(ls build/flow/lib/*_typ_1p20V_25C.lib 2> /dev/null | wc -l)" -eq 3 ] || fail "SRAM Liberty copies missing in build/flow/lib (make builds them)"

log=$(mktemp)
DBF_ODB="$odb" DBF_LIBS="$libs" openroad -exit -no_init scripts/own/clock_loads.tcl > "$log" 2>&1
status=$?
grep -E "^(clock cells|no load|PASS|FAIL)" "$log"
last=$(grep -E "^(PASS|FAIL) clock loads" "$log" | tail -n 1)
[ -n "$last" ] || grep -E "^\[ERROR|^Error" "$log"
rm -f "$log"
if [ $status -ne 0 ] || [ "${last%% *}" != PASS ]; then
  [ -n "$last" ] || fail "the check did not finish (exit $status)"
  exit 1
fi
