# clock tree
# the tree is built by the flow's own script before the tree step, which then
# does not run the tree builder
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DBF_SDC = $(PROJECT_ROOT)/constraints/dbf_func.sdc

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed routing and fill
# decap cells break M1.b next to routed Metal1, so only plain fill is used
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
