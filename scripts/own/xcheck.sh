#!/bin/bash
# usage: scripts/own/xcheck.sh [--design NAME] [--case NAME] [--cycles N] [--fault NAME]
# NAME of a fault is a patch in tests/unit/faults/, applied to a copy of rtl/ under build/own/.
set -u
cd "$(dirname "$0")/../.."

design=dbf
case_name=workload
cycles=3000
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --case) case_name="$2"; shift 2 ;;
    --cycles) cycles="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) echo "FAIL xcheck: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
sram="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"
[ -f "tests/cases/$case_name/in.hex" ] || fail "no tests/cases/$case_name/in.hex"

design_file=designs/$design.json
out=build/own/$design/xcheck
label="design $design, "
if [ "$design" = dbf ]; then
  design_file=design.json
  out=build/own/xcheck
  label=""
fi
[ -f "$design_file" ] || fail "no $design_file for design $design"

root=.
if [ -n "$fault" ]; then
  out=$out/fault-$fault
  rm -rf "$out"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "tests/unit/faults/$fault.patch" || fail "patch $fault does not apply"
  root=$out
fi
mkdir -p "$out"

read -r top files < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"], " ".join(design["files"]))' "$design_file") || fail "cannot read $design_file"
[ -n "$files" ] || fail "$design_file lists no RTL files"
rtl_files=$(for file in $files; do echo "$root/$file"; done)

# RTL first, so that the bench's timescale does not carry into it
iverilog -g2012 -DFUNCTIONAL -DXCHECK_TOP=$top -s xcheck_tb -P xcheck_tb.CYCLES=$cycles -o "$out/xcheck.vvp" \
  $rtl_files tests/unit/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  scripts/own/xcheck_tb.v > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "does not compile"; }

timeout 300 vvp -n "$out/xcheck.vvp" +case_file=tests/cases/$case_name/in.hex > "$out/xcheck.log" 2>&1
status=$?
grep -v "^VCD\|finish called\|Not enough words\|^PASS\|^FAIL" "$out/xcheck.log" | tail -n 4
[ $status -eq 0 ] || fail "simulator exit $status (124 is the time-out)"
last=$(grep -E "^(PASS|FAIL) " "$out/xcheck.log" | tail -n 1)
case "$last" in
  PASS*) echo "$last (${label}case $case_name${fault:+, fault $fault})" ;;
  FAIL*) echo "$last (${label}case $case_name${fault:+, fault $fault})"; exit 1 ;;
  *) fail "no verdict in $out/xcheck.log" ;;
esac
