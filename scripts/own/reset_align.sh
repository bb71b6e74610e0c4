#!/bin/bash
# usage: scripts/own/reset_align.sh [--design NAME] [--lanes 8|4] [--rtl DIR]
set -u
cd "$(dirname "$0")/../.."

design=dbf
lanes_list=""
rtl=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --lanes) lanes_list="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    *) echo "FAIL reset alignment: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL reset alignment: $*"
  exit 1
}

# the bench instantiates dbf, so a design only chooses its lane counts
out=build/own/reset_align
case "$design" in
  dbf) lanes_list="${lanes_list:-4 8}" ;;
  dbf8) lanes_list="${lanes_list:-8}"; out=build/own/dbf8/reset_align ;;
  *) fail "unknown design $design" ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
command -v yosys > /dev/null || fail "yosys not found"
sram="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no SRAM models under $sram"
mkdir -p "$out"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
rtl_files="${rtl_files//rtl\//$rtl/}"

# the flops whose D or asynchronous input is rst_n, from the elaborated RTL
cat > "$out/first_flops.ys" << YOSYS
read_verilog -sv $rtl_files
hierarchy -top dbf
proc
flatten
opt_clean
write_json $out/first_flops.json
YOSYS
yosys -q -s "$out/first_flops.ys" > "$out/first_flops.log" 2>&1 || { tail -n 5 "$out/first_flops.log"; fail "yosys could not elaborate $rtl"; }
python3 - "$out/first_flops.json" "$out/first_flops.svh" << 'PYTHON' || fail "no list of the flops that rst_n reaches"
import json
import sys

module = json.load(open(sys.argv[1]))["modules"]["dbf"]
reset = module["ports"]["rst_n"]["bits"][0]
names = {}
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)

flops = set()
for cell in module["cells"].values():
    if not cell["type"].startswith(("$dff", "$adff", "$sdff", "$dffsr", "$aldff")):
        continue
    pins = cell["connections"]
    whole = any(reset in pins.get(pin, []) for pin in ("ARST", "SET", "CLR", "AD", "ALOAD", "SRST", "EN"))
    for index, bit in enumerate(pins["Q"]):
        if whole or pins["D"][index] == reset:
            if bit not in names:
                sys.exit(f"flop bit {bit} has no name")
            flops.add(names[bit])
flops = sorted(flops)
if not flops:
    sys.exit("rst_n reaches no flop")

lines = [f"localparam int FirstFlops = {len(flops)};", "",
         "function automatic string first_flop_name(input int which);", "  case (which)"]
lines += [f'    {index}: return "{flop}";' for index, flop in enumerate(flops)]
lines += ['    default: return "none";', "  endcase", "endfunction", "",
          "function automatic logic first_flop_value(input int which);", "  case (which)"]
lines += [f"    {index}: return dut.{flop};" for index, flop in enumerate(flops)]
lines += ["    default: return 1'bx;", "  endcase", "endfunction", "",
          "task set_first_flop(input int which, input logic value);", "  case (which)"]
lines += [f"    {index}: dut.{flop} = value;" for index, flop in enumerate(flops)]
lines += ["    default: ;", "  endcase", "endtask"]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print("flops that rst_n reaches: " + ", ".join(flops))
PYTHON

sources="tests/unit/dbf_reset_align_tb.sv tests/unit/sg13g2_slgcp_1.v $rtl_files
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verdicts=""
for lanes in $lanes_list; do
  log=$out/lanes$lanes.log
  iverilog -g2012 -DFUNCTIONAL -I "$out" -s dbf_reset_align_tb -P dbf_reset_align_tb.LANES=$lanes \
    -o "$out/lanes$lanes.vvp" $sources > "$out/lanes$lanes.compile.log" 2>&1 \
    || { cat "$out/lanes$lanes.compile.log"; fail "lanes $lanes does not compile"; }
  timeout 900 vvp -n "$out/lanes$lanes.vvp" > "$log" 2>&1
  status=$?
  grep -v "^VCD\|finish called\|^PASS\|^FAIL" "$log" | tail -n 24
  last=$(grep -E "^(PASS|FAIL) " "$log" | tail -n 1)
  [ $status -eq 0 ] || fail "lanes $lanes: simulator exit $status (124 is the time-out)"
  case "$last" in
    PASS*) verdicts="$verdicts lanes $lanes (${last#*: })," ;;
    FAIL*) fail "lanes $lanes: ${last#FAIL reset alignment: }" ;;
    *) fail "lanes $lanes: no verdict in $log" ;;
  esac
done

echo "PASS reset alignment:${verdicts%,}"
