include = "signoff/dbf.limits.toml"
design = "design.json"

[files]
synth = "build/dbf/synth.v"
odb = "build/dbf/final.odb"
gds = "build/dbf/final.gds"

# the scan ports carry no data in func; they get the input stream's budget so
# that the last flop of every chain stays constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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

# scan ports stand in the RTL with scan_out tied low; the flow replaces every
# flop by a scan flop before the power grid and stitches eight chains after
# global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# rst_n asserts asynchronously and is released by dbf_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronised by dbf_reset_sync"

# in shift rst_n is held at 1 and test_mode bypasses the synchroniser, so that
# scan reaches both of its flops
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "held inactive by case analysis in shift; test_mode bypasses dbf_reset_sync"

[power]
mode = "func"
