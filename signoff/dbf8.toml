include = "signoff/dbf8.limits.toml"
design = "designs/dbf8.json"

# six times the stock time-outs, for about 50,000 placed cells on 2.3 mm2
patience = 6

# the build folder; another run's folder can be judged with -D build=...
[vars]
build = "build/dbf8"

# the routed database after the ECO stage (make eco)
[files]
synth = "$build/synth.v"
odb = "$build/eco.odb"
gds = "$build/eco.gds"

# the scan ports carry no data in func and take the input stream's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# read data pins of the SRAMs
[[timing.macro_pin]]
name = ["beamformer/corner_turn/ct*.memory/memory/A_DOUT*", "beamformer/steering/coef*.memory/memory/A_DOUT*", "beamformer/output_stage/memory/memory/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a thousandth of one cell input; the flow holds these pins to 0.064 pF in a run-time copy of the view, and each bit drives one register beside the macro"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_shift.sdc"]

# three more cases, on a bench of their own
[[extra_bench]]
top = "dbf_extra_tb"
files = ["tb/dbf_extra_tb.sv"]
defines = ["DUT_MODULE=dbf8"]
plusargs = ["+case=long_packet", "+case=data_after_reset", "+case=output_rounding"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches eight chains after placement"

# synthesis
# the D input of each of these registers is a constant, because the low bits of
# the residual angle are fixed by the angle table, so Yosys replaces the register
# by that constant
[[retimed]]
registers = ["beamformer.motion.residual_angle[0].next.z_out[2]", "beamformer.motion.residual_angle[2].next.z_out[0]", "beamformer.motion.residual_angle[3].next.z_out[0]", "beamformer.motion.residual_angle[4].next.z_out[0]"]
reason = "constant registers of the residual angle chain, removed by synthesis"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
gated_by = ["beamformer.reset_sync.assert_stages[1]"]
reason = "outside reset pin, released through dbf_reset_sync, whose first stage takes the release only once the clocked reset is asserted"

[power]
mode = "func"

# the margins of dbf release 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.05
