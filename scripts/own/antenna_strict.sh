#!/bin/bash
# usage: scripts/own/antenna_strict.sh [--design NAME] [--gds FILE] [--top NAME] [--odb FILE] [--threads N] [--report RATIO] [--lyrdb FILE]
# --lyrdb judges a report that a run of the same deck wrote, and runs no deck.
set -u
cd "$(dirname "$0")/../.."

design=dbf
gds=""
top=""
odb=""
threads=2
report=150
lyrdb=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --gds) gds="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --report) report="$2"; shift 2 ;;
    --lyrdb) lyrdb="$2"; shift 2 ;;
    *) echo "FAIL antenna strict: unknown option $1"; exit 2 ;;
  esac
done
gds=${gds:-build/$design/eco.gds}
top=${top:-$design}

fail() {
  echo "FAIL antenna strict: $*"
  exit 1
}

for tool in klayout python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "--threads $threads is not a count"
[[ "$report" =~ ^[0-9]+(\.[0-9]+)?$ ]] && awk -v ratio="$report" 'BEGIN { exit !(ratio > 0 && ratio <= 200) }' \
  || fail "--report $report must lie above 0 and at most at the limit of 200"
out=build/own/antenna
[ "$design" = dbf ] || out=build/own/$design/antenna
mkdir -p $out

# macro outlines and input pins
macros=""
if [ -n "$odb" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  [ -f "$odb" ] || fail "no $odb"
  macros=$out/macros.txt
  DBF_ODB="$odb" openroad -exit -no_init -threads 1 scripts/own/antenna_strict.tcl > $macros 2>&1
  grep -q "^MACROS DONE" $macros || fail "cannot read the macros of $odb, see $macros"
fi

if [ -z "$lyrdb" ]; then
  [ -s "$gds" ] || fail "no $gds"
  decks=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  [ -f $decks/antenna.drc ] || fail "no antenna deck under $decks"

  # stricter deck
  # A diffusion counts only from the layer at which it joins the net, and every gate is judged against Ant.b.
  # Ant.b is lowered to the report ratio, so one run also lists the gates below the limit of 200.
  deck=$out/strict.drc
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    -e "s/^ant_b_ratio = drc_rules\['Ant_b'\]\.to_f *$/ant_b_ratio = $report.to_f/" \
    $decks/antenna.drc > $deck

  # every edit exactly once, and nothing else changed
  for line in "put('has_diode', 0)" '{ "d" => diode, var => eval(layer.to_s) },' \
    "area(d) > 0.16 ? 0 : area(#{var}) / area)" "script_dir = '$decks'" "ant_b_ratio = $report.to_f"; do
    [ "$(grep -cF "$line" $deck)" -eq 1 ] || fail "the kit's antenna.drc no longer takes the edit that gives '$line'"
  done
  [ "$(diff $decks/antenna.drc $deck | grep -c '^>')" -eq 5 ] || fail "the run-time deck differs from the kit's in other lines"

  # deck run
  # KLayout takes the report's path from the GDS's folder, so both are given in full.
  # The release GDS took 12 minutes on one core, so an hour is a hang.
  lyrdb=$(pwd)/$out/strict.lyrdb
  rm -f $lyrdb
  start=$(date +%s)
  timeout 3600 klayout -b -r $deck -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report=$lyrdb \
    -rd threads="$threads" > $out/deck.log 2>&1
  status=$?
  minutes=$(awk -v seconds=$(( $(date +%s) - start )) 'BEGIN { printf "%.1f", seconds / 60 }')
  echo "deck: $gds ($top), $threads threads, $minutes min, log $out/deck.log"
  [ $status -ne 124 ] || fail "the deck timed out after 60 min"
  [ $status -eq 0 ] || fail "klayout exit $status, see $out/deck.log"

  # an error while the report is written still exits 0
  ! grep -q "^ERROR" $out/deck.log || fail "$(grep -m 1 "^ERROR" $out/deck.log)"
  note=" ($minutes min)"
else
  note=" (report $lyrdb, no deck run)"
fi

[ -s "$lyrdb" ] || fail "no report or an empty one ($lyrdb)"
python3 scripts/own/antenna_strict.py --lyrdb "$lyrdb" --report "$report" ${macros:+--macros $macros} --note "$note" \
  > $out/result.txt 2>&1
status=$?
cat $out/result.txt
last=$(tail -n 1 $out/result.txt)
[ $status -eq 0 ] && [[ "$last" == PASS* ]] && exit 0
[[ "$last" == FAIL* ]] || fail "the report parser stopped (exit $status), see $out/result.txt"
exit 1
