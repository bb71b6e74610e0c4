# the eight-lane derivative: the top module dbf8 around dbf with LANES = 8
export DESIGN_NAME = dbf8
export VERILOG_TOP_PARAMS =

# outline
# fixed once from the eight-lane trial at 53% starting utilization and 1.5 : 1,
# so a later netlist moves only the utilization
export DBF_DIE_WIDTH = 1872
export DBF_DIE_HEIGHT = 1248

# pair channels
# at eight lanes the mouth of pair 1 also carries the input beats to the
# configuration unit, and 80 um channels left global routing with overflow there
export DBF_PAIR_CHANNEL = 90

# stage reports
# the stock per-stage timing reports are not read, and at this size each takes minutes
export SKIP_REPORT_METRICS = 1

# placement regions
# global placement keeps each lane group under its coefficient macro and the
# calibration between the CORDIC and the lane groups, and the regions are removed
# after global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/placement_regions.tcl
export DBF8_INPUT_STRIP = 100
export DBF8_CORDIC_WIDTH = 250
export DBF8_CALIBRATION_WIDTH = 450
export DBF8_CALIBRATION_HEIGHT = 400

# port buffers at their pins, then the scan chains
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl

# clock tree
# a register or group is hung from an earlier clock net at most 400 um away, at
# the tree step and in the ECO stage
export DBF_HANG_FARTHEST = 400

# antenna diodes in the ECO stage
# a standard-cell input whose ratio, read as the stricter deck reads it but
# without the pin's own Metal1, reaches 175 gets a diode; the flow's repair
# stops at 200, and the stricter deck marked one gate at 200.2 without it
export DBF_GATE_DIODE_RATIO = 175

# useful skew in the ECO stage, as in dbf (flow/dbf.mk)
export DBF_GROUP_SKEW_STAGES = 3
export DBF_GROUP_SKEW_STEP = 0.12
export DBF_MACRO_SKEW_STAGES = 1
export DBF_GROUP_SKEW_SPREAD = 0.68

# global routing
# more rip-up rounds than the stock 30, for the crowded mouths of the pair channels
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

include $(PROJECT_ROOT)/flow/config.mk
