#!/bin/bash
# usage: scripts/own/scan_hold.sh [--design NAME] [--odb FILE]
set -u
cd "$(dirname "$0")/../.."

design=dbf
odb=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    *) echo "FAIL scan hold: unknown option $1"; exit 2 ;;
  esac
done
odb=${odb:-build/$design/eco.odb}

command -v openroad > /dev/null || { echo "FAIL scan hold: openroad not found"; exit 1; }
[ -f "$odb" ] || { echo "FAIL scan hold: no $odb"; exit 1; }

log=$(mktemp)
DBF_ODB="$odb" openroad -exit -no_init scripts/own/scan_hold.tcl > "$log" 2>&1
status=$?
grep -E "^(shared|PASS|FAIL)" "$log"
last=$(grep -E "^(PASS|FAIL) scan hold" "$log" | tail -n 1)
rm -f "$log"
if [ $status -ne 0 ] || [ "${last%% *}" != PASS ]; then
  [ -n "$last" ] || echo "FAIL scan hold: the check did not finish (exit $status)"
  exit 1
fi
