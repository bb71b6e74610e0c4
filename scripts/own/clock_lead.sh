#!/bin/bash
# usage: scripts/own/clock_lead.sh [--design NAME] [--odb FILE] [--parasitics DIR]
# DIR holds the slow and fast SPEF that sign-off extracted from the same database.
set -u
cd "$(dirname "$0")/../.."

design=dbf
odb=""
parasitics=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --parasitics) parasitics="$2"; shift 2 ;;
    *) echo "FAIL clock lead: unknown option $1"; exit 2 ;;
  esac
done
odb=${odb:-build/$design/eco.odb}
parasitics=${parasitics:-build/signoff/$design/parasitics}

fail() {
  echo "FAIL clock lead: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
slow_spef=$(ls "$parasitics"/slow_*.spef 2> /dev/null | head -n 1)
fast_spef=$(ls "$parasitics"/fast_*.spef 2> /dev/null | head -n 1)
for file in "$odb" "$slow_spef" "$fast_spef" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "missing input ${file:-SPEF under $parasitics}"
done
slow_libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ls build/flow/lib/*_slow_1p08V_125C.lib | tr '\n' ' ')"
fast_libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ls build/flow/lib/*_fast_1p32V_m55C.lib | tr '\n' ' ')"
[ "$(ls build/flow/lib/*.lib 2> /dev/null | wc -l)" -eq 9 ] || fail "SRAM Liberty copies missing in build/flow/lib (make builds them)"

own=build/own
[ "$design" = dbf ] || own=build/own/$design
# the least lead at the fast corner: 0.4 ns in the specification, 0.45 ns asked of dbf8
fast_bound=${DBF_LEAD_FAST:-0.4}
[ "$design" = dbf8 ] && fast_bound=${DBF_LEAD_FAST:-0.45}
[[ "$fast_bound" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "DBF_LEAD_FAST $fast_bound is not a time in ns"
log=$own/clock_lead.log
mkdir -p $own
DBF_ODB="$odb" DBF_SDC=constraints/dbf_func.sdc DBF_SLOW_LIBS="$slow_libs" DBF_FAST_LIBS="$fast_libs" \
  DBF_SPEF_SLOW="$slow_spef" DBF_SPEF_FAST="$fast_spef" DBF_LEAD_FAST="$fast_bound" \
  openroad -exit -no_init -threads 4 scripts/report_clock.tcl > "$log" 2>&1
status=$?
sed -n '/^macro .*corner/,/^$/p' "$log"
leads=$(grep -cE "^\S+ +(slow|fast) +[0-9.-]+ +[0-9.-]+ +[0-9.-]+ +[0-9]+" "$log")
short=$(grep -cE " FAIL$" "$log")
worst_slow=$(awk '$2 == "slow" && NF >= 6 {print $5}' "$log" | sort -g | head -n 1)
worst_fast=$(awk '$2 == "fast" && NF >= 6 {print $5}' "$log" | sort -g | head -n 1)
[ "$leads" -eq 14 ] || fail "expected 14 lead lines (7 macros, 2 corners), read $leads; see $log"
if [ $status -ne 0 ] || [ "$short" -ne 0 ]; then
  fail "$short of 14 leads short; least lead $worst_slow ns slow, $worst_fast ns fast (at least 0.8 and $fast_bound)"
fi
echo "PASS clock lead: least lead $worst_slow ns slow, $worst_fast ns fast (at least 0.8 and $fast_bound), 7 macros"
