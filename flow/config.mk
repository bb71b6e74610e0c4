export DESIGN_NAME ?= dbf
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(PROJECT_ROOT)/$(file))
export VERILOG_TOP_PARAMS ?= LANES $(LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_func.sdc

# the flow reads the functional SDC with scan_en and test_mode left free, so that
# repair also sees the shift paths; sign-off holds them in each mode
export DBF_SCAN_FREE = 1

# macros
MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/flow/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/flow/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/flow/lib/$(macro)_fast_1p32V_m55C.lib)

# timing corners
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl
# the flow estimates wires at nominal, and sign-off times the fast corner with
# 12% less wire capacitance, so hold is repaired to 0.1 ns
export HOLD_SLACK_MARGIN = 0.1

# synthesis
# the kept hierarchy stops Yosys from merging the lanes' own copies of the
# broadcast and coefficient registers
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# floorplan
export DBF_DIE_WIDTH ?= 1720.74
export DBF_DIE_HEIGHT ?= 1147.16
export DBF_CORE_MARGIN = 10
export DBF_MACRO_HALO = 10
export DBF_PAIR_CHANNEL ?= 80
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60

# repair margins
# routed nets came out longer than placement estimated them, most of all the buses
# that go round the corner-turn banks, and sign-off times the slow corner with 12%
# more wire capacitance, so repair aims at half of every slew and capacitance
# limit and keeps 0.4 ns of setup in hand
export SLEW_MARGIN = 50
export CAP_MARGIN = 50
export SETUP_SLACK_MARGIN = 0.4
export POST_GLOBAL_PLACE_TCL ?= $(PROJECT_ROOT)/flow/scan_stitch.tcl
export DBF_SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

include $(PROJECT_ROOT)/flow/backend.mk
