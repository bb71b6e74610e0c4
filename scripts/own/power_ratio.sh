#!/bin/bash
# usage: scripts/own/power_ratio.sh [--design NAME] [--odb FILE] [--views DIR] [--fault swap|quiet]
set -u
cd "$(dirname "$0")/../.."

design=dbf
odb=""
views=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --views) views="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) echo "FAIL power ratio: unknown option $1"; exit 2 ;;
  esac
done
odb=${odb:-build/$design/eco.odb}
views=${views:-build/$design/handoff}

fail() {
  echo "FAIL power ratio: $*"
  exit 1
}

# each corner with its own Liberty and extracted parasitics
[ -f "$odb" ] || fail "no $odb"
for corner in slow typ fast; do
  [ -s "$views/${design}_$corner.spef" ] || fail "no parasitics for the $corner corner ($views/${design}_$corner.spef)"
done

source scripts/power_common.sh
out=build/own/power
[ "$design" = dbf ] || out=build/own/$design/power
power_simulate "$odb" $out $design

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

power_sessions scripts/own/power_ratio.tcl $out $load_vcd $idle_vcd DBF_POWER_VIEWS=$views
power_windows $out
lines=$(cat $out/{load,idle}_{slow,typ,fast}_power.log | grep "^WINDOW")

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
