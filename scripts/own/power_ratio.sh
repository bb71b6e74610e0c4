#!/bin/bash
# usage: scripts/own/power_ratio.sh [--odb FILE] [--views DIR] [--fault swap|quiet]
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

odb=build/dbf/eco.odb
views=build/dbf/handoff
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb="$2"; shift 2 ;;
    --views) views="$2"; shift 2 ;;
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
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$lib" ] || fail "no $lib"

# each corner with its own Liberty and extracted parasitics
corners="slow typ fast"
[ -f "$odb" ] || fail "no $odb"
for corner in $corners; do
  [ -s "$views/dbf_$corner.spef" ] || fail "no parasitics for the $corner corner ($views/dbf_$corner.spef)"
done

# one copy of the database serves the netlist and the power run
out=build/own/power
mkdir -p $out
cp "$odb" $out/design.odb
printf "read_db $out/design.odb\nwrite_verilog $out/netlist.v\n" > $out/write_netlist.tcl
openroad -exit -no_init -threads 3 $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
  || fail "write_verilog failed, see $out/write_netlist.log"

python3 scripts/own/liberty_models.py --liberty "$lib" --netlist $out/netlist.v --model tests/unit/sg13g2_slgcp_1.v \
  --output $out/cells.v > $out/models.log 2>&1 || { cat $out/models.log; fail "no cell models"; }

# gate-level bench, rebuilt only when an input changed
sources="$root/scripts/own/power_harness.sv $root/tb/dbf_tb.sv $root/$out/netlist.v $root/$out/cells.v
  $root/tests/unit/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The C++ is compiled without optimization, which halves the build and costs a few seconds of run time.
flags="--binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL
  --top-module power_harness -j 3"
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

# idle window with the clock running and nothing offered
# the beat after the gap is offered at the window's end, so the last cycle is left out
read scale edges offers <<< "$(awk -v last_ps=$(awk -v to="$idle_end" 'BEGIN { printf "%d", (to - 7.52) * 1000 }') '
  $1 == "$timescale" { scale = $2 }
  $1 == "$var" && $5 == "clk" { clock[$4] = 1 }
  $1 == "$var" && $5 == "s_axis_tvalid" { valid[$4] = 1 }
  /^#/ { time = substr($0, 2) + 0 }
  /^[01]/ && time < last_ps {
    code = substr($0, 2)
    if (code in clock) edges++
    if (code in valid && substr($0, 1, 1) == "1") offers++
  }
  END { print scale, edges + 0, offers + 0 }' $out/idle.vcd)"
cycles=$(awk -v from="$idle_start" -v to="$idle_end" 'BEGIN { printf "%d", (to - from) / 7.52 - 1 }')
[ "$scale" = 1ps ] || fail "the idle dump has a time scale of $scale, not 1ps"
[ "$offers" -eq 0 ] || fail "s_axis_tvalid is asserted in the idle window"
[ "$edges" -ge $((2 * cycles - 2)) ] || fail "the clock toggles $edges times in the $cycles cycles of the idle window"
echo "idle window: $cycles cycles with the clock running and s_axis_tvalid low"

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

# power of each window at each corner, three sessions at a time
power() {
  env DBF_POWER_WINDOW=$1 DBF_POWER_CORNER=$3 DBF_POWER_ODB=$out/design.odb DBF_POWER_VCD=$2 \
    DBF_POWER_SPEF=$views/dbf_$3.spef timeout 1800 openroad -exit -no_init -threads 1 scripts/own/power_ratio.tcl \
    > $out/$1_$3_power.log 2>&1
}
for window in load idle; do
  vcd=$load_vcd
  [ $window = idle ] && vcd=$idle_vcd
  jobs=""
  for corner in $corners; do
    power $window $vcd $corner &
    jobs="$jobs $!"
  done
  failed=0
  for job in $jobs; do
    wait $job || failed=1
  done
  [ $failed = 0 ] || fail "a power session of the $window window failed, see $out/${window}_*_power.log"
done

lines=""
for window in load idle; do
  for corner in $corners; do
    log=$out/${window}_${corner}_power.log
    grep -q "^WINDOW $window $corner " $log || fail "no power figure for the $window window at the $corner corner, see $log"
    if grep -E "STA-(1450|1451|1452|1453)" $log; then
      fail "the $window dump does not match the clock, see $log"
    fi
    line=$(grep "^WINDOW $window $corner " $log)
    echo "$line"

    # 95% of the standard-cell pins must have activity from the dump
    echo "$line" | awk '{ if ($11 < 0.95 * $13) exit 1 }' || fail "under 95% of the pins annotated: $line"
    lines="$lines$line"$'\n'
  done
done

# ratio at each corner
echo "$lines" | awk -v fault="$fault" -v odb="$odb" '
  $1 == "WINDOW" { power[$2, $3] = $5; corners[$3] = 1 }
  END {
    printf "%-6s %10s %10s %8s\n", "corner", "load mW", "idle mW", "ratio"
    worst = -1
    verdict = "PASS"
    split("slow typ fast", order, " ")
    for (i = 1; i <= 3; i++) {
      corner = order[i]
      if (!((corner) in corners) || power["load", corner] <= 0) { printf "%-6s not measured\n", corner; verdict = "FAIL"; continue }
      ratio = 100 * power["idle", corner] / power["load", corner]
      printf "%-6s %10.3f %10.3f %7.2f%%\n", corner, power["load", corner], power["idle", corner], ratio
      if (ratio > 15) verdict = "FAIL"
      if (ratio > worst) { worst = ratio; where = corner }
    }
    printf "%s power ratio: worst idle-to-load ratio of standard-cell power %.2f%% (%s corner), limit 15%% at each corner (%s, extracted parasitics%s)\n",
      verdict, worst, where, odb, fault == "" ? "" : ", fault " fault
  }' > $out/ratio.txt
cat $out/ratio.txt
tail -n 1 $out/ratio.txt | grep -q "^PASS"
