# Sourced by scripts/own/power_ratio.sh and scripts/power_report.sh from the
# project's root. The caller defines fail(), which prints its FAIL line and exits.

power_figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$1"
}

# one dump of a window: power_dump OUT NAME FROM_NS TO_NS
power_dump() {
  timeout 600 $1/sim/bench +case=workload +period_ns=7.52 +dump_from_ns=$3 +dump_to_ns=$4 +dump_file=$1/$2.vcd \
    > $1/$2_run.log 2>&1
  grep -q "^POWER dumped" $1/$2_run.log || fail "no $2 dump, see $1/$2_run.log"
}

# gate-level simulation of a database's netlist with the design's bench and its workload:
# power_simulate ODB OUT DESIGN writes OUT/design.odb, OUT/netlist.v, OUT/load.vcd and OUT/idle.vcd
power_simulate() {
  local odb=$1
  local out=$2
  local bench=tb/$3_tb.sv
  local tool
  for tool in openroad verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
  done
  local kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
  local sram=$kit/sg13g2_sram/verilog
  [ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"
  local lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  [ -f "$lib" ] || fail "no $lib"
  [ -f "$odb" ] || fail "no $odb"
  [ -f "$bench" ] || fail "no bench $bench"

  # one copy of the database serves the netlist and the power sessions
  mkdir -p $out
  local path
  path=$(cd $out && pwd)
  cp "$odb" $out/design.odb
  printf "read_db $out/design.odb\nwrite_verilog $out/netlist.v\n" > $out/write_netlist.tcl
  openroad -exit -no_init -threads 3 $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "write_verilog failed, see $out/write_netlist.log"

  python3 scripts/own/liberty_models.py --liberty "$lib" --netlist $out/netlist.v --model tests/unit/sg13g2_slgcp_1.v \
    --output $out/cells.v > $out/models.log 2>&1 || { cat $out/models.log; fail "no cell models"; }

  # gate-level bench, rebuilt only when an input changed
  local root
  root=$(pwd)
  local sources="$root/scripts/own/power_harness.sv $root/$bench $path/netlist.v $path/cells.v
    $root/tests/unit/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

  # The C++ is compiled without optimization, which halves the build and costs a few seconds of run time.
  local flags="--binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL
    --top-module power_harness -j 3"
  local make_flags="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  local key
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
  local load_start load_end idle_start idle_end
  load_start=$(power_figure $out/workload.log load_start_ns)
  load_end=$(power_figure $out/workload.log load_end_ns)
  idle_start=$(power_figure $out/workload.log idle_start_ns)
  idle_end=$(power_figure $out/workload.log idle_end_ns)
  [ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
    || fail "the workload run printed no power windows"
  echo "windows: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

  power_dump $out load "$load_start" "$load_end"
  power_dump $out idle "$idle_start" "$idle_end"

  # idle window with the clock running and nothing offered
  # the beat after the gap is offered at the window's end, so the last cycle is left out
  local scale edges offers cycles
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
}

# one openroad session for each window and corner, three at a time:
# power_sessions TCL OUT LOAD_VCD IDLE_VCD NAME=VALUE... logs into OUT/WINDOW_CORNER_power.log
power_sessions() {
  local tcl=$1
  local out=$2
  local load_vcd=$3
  local idle_vcd=$4
  shift 4
  local window corner vcd job jobs failed
  for window in load idle; do
    vcd=$load_vcd
    [ $window = idle ] && vcd=$idle_vcd
    jobs=""
    for corner in slow typ fast; do
      env DBF_POWER_WINDOW=$window DBF_POWER_CORNER=$corner DBF_POWER_ODB=$out/design.odb DBF_POWER_VCD=$vcd "$@" \
        timeout 1800 openroad -exit -no_init -threads 1 $tcl > $out/${window}_${corner}_power.log 2>&1 &
      jobs="$jobs $!"
    done
    failed=0
    for job in $jobs; do
      wait $job || failed=1
    done
    [ $failed = 0 ] || fail "a power session of the $window window failed, see $out/${window}_*_power.log"
  done
}

# the figure line of each session, checked: power_windows OUT
power_windows() {
  local out=$1
  local window corner log line
  for window in load idle; do
    for corner in slow typ fast; do
      log=$out/${window}_${corner}_power.log
      grep -q "^WINDOW $window $corner " $log || fail "no power figure for the $window window at the $corner corner, see $log"
      if grep -E "STA-(1450|1451|1452|1453)" $log; then
        fail "the $window dump does not match the clock, see $log"
      fi
      line=$(grep "^WINDOW $window $corner " $log)
      echo "$line"

      # 95% of the standard-cell pins must have activity from the dump
      echo "$line" | awk '{ if ($11 < 0.95 * $13) exit 1 }' || fail "under 95% of the pins annotated: $line"
    done
  done
}
