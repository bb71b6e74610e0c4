#!/bin/bash
# usage: scripts/own/handoff_check.sh [--design NAME] [--views DIR] [--odb FILE] [--fault wrong_corner|wrong_corner_typ|derate_treatment]
set -u
cd "$(dirname "$0")/../.."

design=dbf
views=""
odb=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --views) views="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) echo "FAIL handoff check: unknown option $1"; exit 2 ;;
  esac
done
views=${views:-build/$design/handoff}
odb=${odb:-build/$design/eco.odb}

fail() {
  echo "FAIL handoff check: $*"
  exit 1
}

case "$fault" in
  ""|wrong_corner|wrong_corner_typ|derate_treatment) ;;
  *) fail "unknown fault $fault" ;;
esac
command -v openroad > /dev/null || fail "openroad not found"
kit=${FLOW_HOME:-/nonexistent}/platforms/ihp-sg13g2
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
corners="slow typ fast"
declare -A suffix=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A macro_suffix=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

out=build/own/handoff
[ "$design" = dbf ] || out=build/own/$design/handoff
rm -rf $out
mkdir -p $out

# block in a top of its own and flat, at each corner
for corner in $corners; do
  cells=$kit/lib/sg13g2_stdcell_${suffix[$corner]}.lib
  sram=""
  for macro in $macros; do
    sram="$sram build/flow/lib/${macro}_${macro_suffix[$corner]}.lib"
  done
  model=$views/${design}_$corner.lib
  sdc=$views/${design}_func_$corner.sdc
  for file in $kit/lef/sg13g2_tech.lef $views/$design.lef $model $sdc $views/${design}_$corner.spef \
      $odb constraints/dbf_func.sdc $cells $sram; do
    [ -s "$file" ] || fail "no $file"
  done

  # the slow model in the fast or typical top, with the derates of the SDC renamed to it
  if { [ "$fault" = wrong_corner ] && [ $corner = fast ]; } || { [ "$fault" = wrong_corner_typ ] && [ $corner = typ ]; }; then
    model=$views/${design}_slow.lib
    sdc=$out/${design}_func_${corner}_slow_model.sdc
    sed "s#get_lib_cells {${design}_$corner/#get_lib_cells {${design}_slow/#" $views/${design}_func_$corner.sdc > $sdc
    cmp -s $sdc $views/${design}_func_$corner.sdc && fail "$views/${design}_func_$corner.sdc names no model to replace"
  fi

  # the hand-off SDC without its derates for the model, as an SoC that leaves them out
  if [ "$fault" = derate_treatment ]; then
    sdc=$out/${design}_func_${corner}_untreated.sdc
    grep -v "^set_timing_derate .*get_lib_cells" $views/${design}_func_$corner.sdc > $sdc
    cmp -s $sdc $views/${design}_func_$corner.sdc && fail "$views/${design}_func_$corner.sdc has no derates for the model to leave out"
  fi

  DBF_SIDE=top DBF_DESIGN=$design DBF_LIBS="$cells" DBF_TABLE=$out/top_$corner.txt DBF_TECH_LEF=$kit/lef/sg13g2_tech.lef \
    DBF_LEF=$views/$design.lef DBF_MODEL=$model DBF_SDC=$sdc DBF_WORK=$out \
    timeout 600 openroad -exit -no_init -threads 2 scripts/own/handoff_check.tcl > $out/top_$corner.log 2>&1 \
    || fail "the top at the $corner corner did not run, see $out/top_$corner.log"
  DBF_SIDE=flat DBF_DESIGN=$design DBF_LIBS="$cells $sram" DBF_TABLE=$out/flat_$corner.txt DBF_ODB=$odb \
    DBF_SPEF=$views/${design}_$corner.spef DBF_SDC=constraints/dbf_func.sdc \
    timeout 900 openroad -exit -no_init -threads 3 scripts/own/handoff_check.tcl > $out/flat_$corner.log 2>&1 \
    || fail "the flat block at the $corner corner did not run, see $out/flat_$corner.log"
  for side in top flat; do
    if grep -E "^\[ERROR|^Error|STA-0366|STA-0200|not found" $out/${side}_$corner.log; then
      fail "the $side session at the $corner corner reported the lines above"
    fi
  done
done

# one row a port and corner
DBF_SIDE=compare DBF_WORK=$out DBF_CORNERS="$corners" DBF_FAULT="$fault" timeout 60 openroad -exit -no_init -threads 1 scripts/own/handoff_check.tcl \
  > $out/compare.log 2>&1 || { cat $out/compare.log; fail "the comparison did not run"; }
[ -s $out/table.txt ] || fail "no table from the comparison, see $out/compare.log"
cat $out/table.txt
tail -n 1 $out/table.txt | grep -q "^PASS"
