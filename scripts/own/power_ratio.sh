#!/bin/bash
# usage: scripts/own/power_ratio.sh [--odb FILE] [--spef FILE] [--fault swap|quiet]
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

odb=""
spef=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb="$2"; shift 2 ;;
    --spef) spef="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) echo "FAIL power ratio: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL power ratio: $*"
  exit 1
}

for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lib=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$lib" ] || fail "no $lib"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"

# database and parasitics: the final ones once they exist
if [ -z "$odb" ]; then
  odb=build/dbf/placed.odb
  [ -f build/dbf/final.odb ] && odb=build/dbf/final.odb
fi
[ -f "$odb" ] || fail "no $odb"
if [ -z "$spef" ] && [ "$odb" = build/dbf/final.odb ] && [ -f build/dbf/final.spef ]; then
  spef=build/dbf/final.spef
fi
parasitics="estimate with parasitics from placement"
if [ -n "$spef" ]; then
  [ -f "$spef" ] || fail "no $spef"
  parasitics="parasitics from $spef"
fi

# one copy of the database serves the netlist and the power run
out=build/own/power
mkdir -p $out
cp "$odb" $out/design.odb
printf "read_db $out/design.odb\nwrite_verilog $out/netlist.v\n" > $out/write_netlist.tcl
openroad -exit -no_init -threads 4 $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
  || fail "write_verilog failed, see $out/write_netlist.log"

python3 scripts/own/liberty_models.py --liberty "$lib" --netlist $out/netlist.v --model tests/unit/sg13g2_slgcp_1.v \
  --output $out/cells.v > $out/models.log 2>&1 || { cat $out/models.log; fail "no cell models"; }

# gate-level bench, rebuilt only when an input changed
sources="$root/scripts/own/power_harness.sv $root/tb/dbf_tb.sv $root/$out/netlist.v $root/$out/cells.v
  $root/tests/unit/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The C++ is compiled without optimization, which halves the build and costs a few seconds of run time.
flags="--binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL
  --top-module power_harness -j 4"
make_flags="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
key=$( { cat $sources; echo $flags $make_flags; verilator --version; } | sha256sum)
if [ ! -x $out/sim/bench ] || [ "$(cat $out/sim/key 2>/dev/null)" != "$key" ]; then
  rm -rf $out/sim
  timeout 900 verilator $flags -MAKEFLAGS "$make_flags" --Mdir $out/sim -o bench \
    $sources > $out/build.log 2>&1 || fail "Verilator build failed, see $out/build.log"
  echo "$key" > $out/sim/key
fi

# workload run: the bench must pass and give the windows
timeout 600 $out/sim/bench +case=workload +period_ns=7.52 > $out/workload.log 2>&1
grep -q "^BENCH PASS" $out/workload.log || fail "workload run on the netlist did not pass, see $out/workload.log"
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' $out/workload.log
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the workload run printed no power windows"
echo "windows: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

# one dump per window
dump() {
  timeout 600 $out/sim/bench +case=workload +period_ns=7.52 +dump_from_ns=$2 +dump_to_ns=$3 +dump_file=$out/$1.vcd \
    > $out/$1_run.log 2>&1
  grep -q "^POWER dumped" $out/$1_run.log || fail "no $1 dump, see $out/$1_run.log"
}
dump load "$load_start" "$load_end"
dump idle "$idle_start" "$idle_end"

load_vcd=$out/load.vcd
idle_vcd=$out/idle.vcd
case "$fault" in
  "") ;;
  swap)
    load_vcd=$out/idle.vcd
    idle_vcd=$out/load.vcd ;;
  quiet)
    awk '/^#/ { stamps++; if (stamps > 1) { last = $0; next } } stamps > 1 { next } { print } END { print last }' $out/load.vcd \
      > $out/quiet.vcd
    load_vcd=$out/quiet.vcd ;;
  *) fail "unknown fault $fault" ;;
esac

# power of each window
power() {
  env DBF_POWER_WINDOW=$1 DBF_POWER_ODB=$out/design.odb DBF_POWER_VCD=$2 ${spef:+DBF_POWER_SPEF=$spef} \
    timeout 900 openroad -exit -no_init -threads 4 scripts/own/power_ratio.tcl > $out/$1_power.log 2>&1 \
    || fail "power of the $1 window failed, see $out/$1_power.log"
  if grep -E "STA-(1450|1451|1452|1453)" $out/$1_power.log; then
    fail "the $1 dump does not match the clock, see $out/$1_power.log"
  fi
  grep "^WINDOW $1 " $out/$1_power.log || fail "no power figure for the $1 window"
}
load_line=$(power load $load_vcd) || { echo "$load_line"; exit 1; }
idle_line=$(power idle $idle_vcd) || { echo "$idle_line"; exit 1; }
echo "$load_line"
echo "$idle_line"

# 95% of the standard-cell pins must have activity from the dump
for line in "$load_line" "$idle_line"; do
  echo "$line" | awk '{ if ($10 < 0.95 * $12) exit 1 }' || fail "under 95% of the pins annotated: $line"
done

load_mw=$(echo "$load_line" | awk '{print $4}')
idle_mw=$(echo "$idle_line" | awk '{print $4}')
verdict=$(awk -v load="$load_mw" -v idle="$idle_mw" 'BEGIN {
  if (load <= 0) { print "FAIL"; exit }
  printf "%s %.2f", (idle / load <= 0.15 ? "PASS" : "FAIL"), 100 * idle / load }')
read result percent <<< "$verdict"
summary="idle $idle_mw mW over load $load_mw mW of standard-cell power is $percent%, limit 15%"
echo "$result power ratio: $summary ($odb, typical corner, $parasitics${fault:+, fault $fault})"
[ "$result" = PASS ]
