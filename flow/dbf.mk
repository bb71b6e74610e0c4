# the four-lane block, with the base made ready for metal-only fixes (release 1.3)

# shared ties
# every constant input keeps a tie of its own through global placement, and
# after it the inputs are grouped by place, at most 32 loads within 75 um of
# their tie (specification, Constant pins)
export DBF_TIE_FANOUT = 32
export DBF_TIE_REACH = 75

# spare cells
# clusters go in after global placement and are fixed there, to about 2.4% of
# the standard-cell area, with every point of that area within 170 um of a
# cluster by the flow's own sampling (specification, Spare cells); the ties
# are shared and the chains stitched after them
export DBF_SPARE_AREA_PCT = 2.4
export DBF_SPARE_SITE_REACH = 170
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_base.tcl

# hold passes after the ECO stage
# The ECO stage repairs hold to 0.08 ns with the nets that it changes
# estimated, and their routing took about 25 ps back in release 1.2 (0.080 ns
# before, 0.052 ns extracted). Each pass times the extracted layout and, where
# hold is below 0.085 ns, repairs it to 0.095 ns, routes the changed nets and
# extracts again, up to three passes. A pass also repairs functional setup
# below 0.8 ns at the slow corner, 0.05 ns above the sign-off target.
export DBF_HOLD_TARGET = 0.085
export DBF_HOLD_MARGIN = 0.095
export DBF_SETUP_TARGET = 0.8

# useful skew in the ECO stage
# after the group balance, with sign-off's parasitics, a clock group may be
# clocked up to three sg13g2_buf_2 stages (about 0.12 ns each at the slow
# corner) later, and an SRAM two, where its paths in have less setup slack
# than its paths out (specification, Useful skew). Two SRAM stages take about
# 0.24 ns of the SRAM's clock lead at the slow corner and 0.10 ns at the fast
# one, where the leads were 1.548 and 0.658 ns against limits of 0.8 and 0.4
export DBF_GROUP_SKEW_STAGES = 3
export DBF_GROUP_SKEW_STEP = 0.12
export DBF_MACRO_SKEW_STAGES = 2

# no register is clocked more than 0.68 ns after the earliest, as the ECO stage
# reads arrivals, which keeps sign-off's skew across registers within 0.73 ns.
# On the first layout with the clocked reset that measure gave 0.798 ns where
# sign-off read 0.760 ns
export DBF_GROUP_SKEW_SPREAD = 0.68

include $(PROJECT_ROOT)/flow/config.mk
