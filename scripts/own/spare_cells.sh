#!/bin/bash
# usage: scripts/own/spare_cells.sh [--design NAME] [--odb FILE] [--fault drop_cluster]
set -u
cd "$(dirname "$0")/../.."

design=dbf
odb=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) echo "FAIL spare cells: unknown option $1"; exit 2 ;;
  esac
done
odb=${odb:-build/$design/eco.odb}

fail() {
  echo "FAIL spare cells: $*"
  exit 1
}

case "$fault" in
  ""|drop_cluster) ;;
  *) fail "unknown fault $fault" ;;
esac
command -v openroad > /dev/null || fail "openroad not found"
[ -f "$odb" ] || fail "no $odb"
halo=$(sed -n 's/^export DBF_MACRO_HALO = \([0-9.]*\)$/\1/p' flow/config.mk)
[ -n "$halo" ] || fail "no DBF_MACRO_HALO in flow/config.mk"

out=build/own/spare_cells
[ "$design" = dbf ] || out=build/own/$design/spare_cells
copy=""
if [ -n "$fault" ]; then
  mkdir -p $out
  copy=$out/$fault.odb
fi

log=$(mktemp)
DBF_ODB="$odb" DBF_DESIGN="$design" DBF_MACRO_HALO="$halo" DBF_FAULT="$fault" DBF_FAULT_ODB="$copy" \
  openroad -exit -no_init -threads 1 scripts/own/spare_cells.tcl > "$log" 2>&1
status=$?
sed -n '/^\(fault\|spare cells in\|PASS\|FAIL\|[a-z0-9]* has no spare cells\)/,$p' "$log"
last=$(grep -E "^(PASS|FAIL) spare cells" "$log" | tail -n 1)
[ -n "$last" ] || grep -E "^\[ERROR|^Error" "$log"
share=$(sed -n 's/^spare area: .*, \([0-9.]*\)% of .*/\1/p' "$log")
worst=$(sed -n 's/^worst point: \([0-9.]*\) um .*/\1/p' "$log")
none=$(grep -c "has no spare cells" "$log")
rm -f "$log"
if [ $status -ne 0 ] || [ "${last%% *}" != PASS ]; then
  [ -n "$last" ] || fail "the check did not finish (exit $status)"
  exit 1
fi
if [ "$none" -eq 0 ] && { [ -z "$share" ] || [ -z "$worst" ]; }; then
  fail "spare area share or worst point not found in the report"
fi
