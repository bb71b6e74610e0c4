#!/bin/bash
# usage: scripts/own/steering_reset.sh [--design NAME] [--odb FILE] [--parasitics DIR | --spef FILE]
#                                      [--jobs N] [--step PS]
# Drops rst_n at every STEP ps (20 by default) from the cycle before a steering packet's
# header to the cycle after its last write, in a timing simulation of the routed netlist
# with the slow corner's cell and wire delays. DIR holds the slow SPEF that sign-off
# extracted from the same database; --spef names a SPEF file instead, and --spef none
# estimates the wires of a placed database from the platform's layer figures.
set -u
cd "$(dirname "$0")/../.."

design=dbf
odb=""
parasitics=""
spef=""
jobs=8
step=20
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --parasitics) parasitics="$2"; shift 2 ;;
    --spef) spef="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --step) step="$2"; shift 2 ;;
    *) echo "FAIL steering reset: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL steering reset: $*"
  exit 1
}

odb=${odb:-build/$design/eco.odb}
if [ -z "$spef" ]; then
  parasitics=${parasitics:-build/signoff/$design/parasitics}
  spef=$(ls "$parasitics"/slow_*.spef 2> /dev/null | head -n 1)
fi
case "$design" in
  dbf) top=dbf; lanes=4; defines="" ;;
  dbf8) top=dbf8; lanes=8; defines="-DSTEERING_WRAPPED" ;;
  *) fail "unknown design $design" ;;
esac
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "--jobs $jobs is not a count"
[[ "$step" =~ ^[1-9][0-9]*$ ]] || fail "--step $step is not a time in ps"

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell
srams=$kit/sg13g2_sram/verilog
models="$cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  models="$models $srams/$macro.v"
done
[ "$spef" = none ] && spef_file="" || spef_file="$spef"
for file in "$odb" ${spef_file:+"$spef_file"} $models "$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "missing input ${file:-SPEF under $parasitics}"
done
[ "$(ls build/flow/lib/*_slow_1p08V_125C.lib 2> /dev/null | wc -l)" -eq 3 ] ||
  fail "SRAM Liberty copies missing in build/flow/lib (make builds them)"
libs="$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ls build/flow/lib/*_slow_1p08V_125C.lib | tr '\n' ' ')"

out=build/own/steering_reset
[ "$design" = dbf ] || out=build/own/$design/steering_reset
rm -rf "$out"
mkdir -p "$out"

# netlist and SDF of the database
[ -n "$spef" ] || fail "no slow SPEF under $parasitics"
DBF_ODB="$odb" DBF_SPEF="$spef" PLATFORM_DIR=${FLOW_HOME:-/nonexistent}/platforms/ihp-sg13g2 DBF_LIBS="$libs" DBF_OUT="$out" \
  openroad -exit -no_init -threads 4 scripts/own/steering_reset.tcl > "$out/sdf.log" 2>&1 ||
  fail "netlist and SDF not written; see $out/sdf.log"
grep -q "^sdf written" "$out/sdf.log" || fail "netlist and SDF not written; see $out/sdf.log"
grep -E "^(physical|instances)" "$out/sdf.log"

# what Icarus reads of the SDF: it applies no timing check, can't annotate a wire that ends
# on a top-level port or on a cell that the netlist leaves out, and stops on the SRAMs'
# bus paths, so these are left out; the
# SRAMs' clock-to-output delays only time their read data, which no trial checks
python3 - "$out/slow.sdf" "$out/simulation.sdf" "$out/physical.txt" <<'PYTHON' || fail "SDF for the simulation not written"
import sys
source, target, physical = sys.argv[1:4]
left_out = set(line.strip() for line in open(physical) if line.strip())
kept, cells, checks, ports, diodes = [], 0, 0, 0, 0
block, skip = [], None
for line in open(source):
    if line.startswith(' (CELL'):
        block = [line]
        continue
    if block:
        block.append(line)
        if line.rstrip() == ' )':
            body = ''.join(block)
            if 'CELLTYPE "RM_IHPSG13_' in body:
                cells += 1
            else:
                out, inside = [], False
                for entry in block:
                    words = entry.split()
                    if words[:1] == ['(INTERCONNECT'] and '.' not in words[2]:
                        ports += 1
                    elif words[:1] == ['(INTERCONNECT'] and words[2].replace('\\', '').rsplit('.', 1)[0] in left_out:
                        diodes += 1
                    elif entry.strip() == '(TIMINGCHECK':
                        inside = True
                        checks += 1
                    elif inside and entry.rstrip() == '  )':
                        inside = False
                    elif not inside:
                        out.append(entry)
                kept.extend(out)
            block = []
        continue
    kept.append(line)
if block or not kept or kept[-1].strip() != ')':
    sys.exit('the SDF ends inside a cell')
open(target, 'w').writelines(kept)
print(f'SDF for Icarus: left out {cells} SRAM cells, {checks} timing check blocks, '
      f'{ports} wires to top-level ports and {diodes} to antenna diodes')
PYTHON

# the kit's cell and SRAM models with their specify blocks, which the SDF annotates
iverilog -g2012 -gspecify -ginterconnect -Tmax -DSTEERING_NETLIST $defines "-DSTEERING_TOP=$top" -s steering_reset_tb \
  -P steering_reset_tb.LANES=$lanes -P steering_reset_tb.Step=$step -o "$out/tb.vvp" \
  scripts/own/steering_reset_tb.v "$out/netlist.v" $models > "$out/compile.log" 2>&1 ||
  fail "the bench did not compile; see $out/compile.log"

# the trials are split over the jobs, job j taking trials j, j + jobs, ...
start=$(date +%s)
pids=""
for ((job = 0; job < jobs; job++)); do
  timeout 7200 vvp -n "$out/tb.vvp" +sdf="$out/simulation.sdf" +job=$job +jobs=$jobs > "$out/job$job.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
seconds=$(( $(date +%s) - start ))

# every job must have annotated the SDF, checked its reference packet and finished its share
grep -h "^reference:" "$out/job0.log"
planned=$(sed -n 's/^plan \([0-9]*\) trials.*/\1/p' "$out/job0.log")
[ -n "$planned" ] || fail "job 0 planned no trials; see $out/job0.log"
grep -h "^plan " "$out/job0.log"
ran=0
failed=0
for ((job = 0; job < jobs; job++)); do
  log=$out/job$job.log
  if grep -qiE "sdf|vpi|error|cannot|unable" "$log"; then
    grep -iE "sdf|vpi|error|cannot|unable" "$log" | head -n 3
    fail "job $job did not annotate the SDF in full; see $log"
  fi
  grep -q "^plan $planned trials" "$log" || fail "job $job planned another sweep; see $log"
  done_line=$(grep -E "^job $job of $jobs done: [0-9]+ trials, [0-9]+ failed" "$log")
  [ -n "$done_line" ] || fail "job $job did not finish; see $log"
  read -r job_ran job_failed <<< "$(echo "$done_line" | sed 's/.*done: \([0-9]*\) trials, \([0-9]*\) failed/\1 \2/')"
  ran=$((ran + job_ran))
  failed=$((failed + job_failed))
done
[ $status -eq 0 ] || fail "a simulation job ended with an error"
[ "$ran" -eq "$planned" ] || fail "$ran of $planned trials ran"
grep -h -A 6 "fail:" "$out"/job*.log | grep -v " pass$" | head -n 24
if [ "$failed" -ne 0 ]; then
  fail "$failed of $planned reset falls, $step ps apart, changed a steering entry outside the rule (${seconds} s)"
fi
echo "PASS steering reset: none of $planned reset falls, $step ps apart, changed a steering entry outside the rule (${seconds} s)"
