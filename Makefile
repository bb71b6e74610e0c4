# DESIGN is dbf (four lanes) or dbf8 (the eight-lane derivative, a top module
# around dbf with its own outline)
DESIGN ?= dbf
LANES = 4
NUM_CORES = 8
export TMPDIR = /tmp

ifeq ($(DESIGN),dbf8)
DESIGN_FILE = designs/dbf8.json
FLOW_SETTINGS = flow/config.mk flow/dbf8.mk
OUT = build/dbf8
WORK = build/flow/work-dbf8
FLOW_LOGS = build/flow/dbf8
ECO_SETTINGS = $(shell sed -n 's/^export \(DBF_HANG_FARTHEST\|DBF_GATE_DIODE_RATIO\|DBF_GROUP_SKEW_STAGES\|DBF_GROUP_SKEW_STEP\|DBF_GROUP_SKEW_SPREAD\|DBF_MACRO_SKEW_STAGES\) = \(.*\)/\1=\2/p' flow/dbf8.mk)
else
DESIGN_FILE = design.json
FLOW_SETTINGS = flow/config.mk flow/dbf.mk
OUT = build/dbf
WORK = build/flow/work-lanes4
FLOW_LOGS = build/flow
ECO_SETTINGS = $(shell sed -n 's/^export \(DBF_HOLD_TARGET\|DBF_HOLD_MARGIN\|DBF_SETUP_TARGET\|DBF_TIE_FANOUT\|DBF_TIE_REACH\|DBF_GROUP_SKEW_STAGES\|DBF_GROUP_SKEW_STEP\|DBF_GROUP_SKEW_SPREAD\|DBF_MACRO_SKEW_STAGES\) = \(.*\)/\1=\2/p' flow/dbf.mk)
ECO_HOLD = flow/eco_hold.tcl
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
RESULTS = $(WORK)/results/ihp-sg13g2/$(DESIGN)/base
LOGS = $(WORK)/logs/ihp-sg13g2/$(DESIGN)/base
STAMPS = $(WORK)/stamps
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_SETTINGS)) PROJECT_ROOT=$(CURDIR) \
	RTL_FILES="$(RTL_FILES)" LANES=$(LANES) WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES)

MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LIBS = $(foreach macro,$(MACROS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,build/flow/lib/$(macro)_$(corner).lib))

.PHONY: all sram-views synth floorplan place cts grt route final eco clock-report path-report congestion-map clock-tree-report power-report correlation setup-paths tie-report spare-map signoff handoff count-cells check-placed check-floorplan early ci-flow FORCE
all: final

# a stage is redone when the content of its inputs changes, not their dates: its
# stamp holds their hashes and is rewritten only when these differ
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM views
# the kit's SRAM Liberty gives the read data pins a max_capacitance of 6.4e-14 pF,
# which stops the resizer (RSZ-0169), so the flow reads copies with 0.064 pF
build/flow/lib/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

sram-views: $(MACRO_LIBS)

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_SETTINGS) constraints/dbf_func.sdc,LANES=$(LANES))

$(OUT)/synth.v: $(STAMPS)/synth $(MACRO_LIBS)
	$(if $(strip $(RTL_FILES)),,$(error $(DESIGN_FILE) lists no RTL files))
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(@D)
	cp $(RESULTS)/1_2_yosys.v $@

synth: $(OUT)/synth.v

# cells by unit of dbf and dbf8
count-cells:
	$(MAKE) synth DESIGN=dbf
	$(MAKE) synth DESIGN=dbf8
	tclsh scripts/count_cells.tcl build/dbf/synth.v build/dbf8/synth.v

# floorplan, macros, pins, scan replacement and power grid
$(STAMPS)/floorplan: $(OUT)/synth.v FORCE
	$(call stamp,$(OUT)/synth.v $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/tracks.tcl flow/parasitics.tcl constraints/dbf_func.sdc)

$(OUT)/floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

floorplan: $(OUT)/floorplan.odb

# placement, scan stitching and setup repair
$(STAMPS)/place: $(OUT)/floorplan.odb FORCE
	$(call stamp,$(OUT)/floorplan.odb $(FLOW_SETTINGS) flow/placement_regions.tcl flow/port_buffers.tcl flow/place_base.tcl flow/spare_cells.tcl flow/shared_ties.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/parasitics.tcl constraints/dbf_func.sdc)

$(OUT)/placed.odb: $(STAMPS)/place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@
	cp $(RESULTS)/3_place.sdc $(OUT)/placed.sdc

place: $(OUT)/placed.odb

# clock tree, early macro clocks, and repair with the SDC read again
$(STAMPS)/cts: $(OUT)/placed.odb FORCE
	$(call stamp,$(OUT)/placed.odb $(FLOW_SETTINGS) flow/backend.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_lead.tcl flow/scan_hold.tcl flow/parasitics.tcl constraints/dbf_func.sdc)

$(OUT)/cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(OUT)/cts.sdc

cts: $(OUT)/cts.odb

# global routing with repair and antenna diodes
$(STAMPS)/grt: $(OUT)/cts.odb FORCE
	$(call stamp,$(OUT)/cts.odb flow/backend.mk flow/global_route.tcl flow/global_route_post.tcl flow/scan_hold.tcl flow/parasitics.tcl)

$(OUT)/grt.odb: $(STAMPS)/grt
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

grt: $(OUT)/grt.odb

# detailed routing and fill
$(STAMPS)/route: $(OUT)/grt.odb FORCE
	$(call stamp,$(OUT)/grt.odb flow/backend.mk)

$(OUT)/routed.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

route: $(OUT)/routed.odb

# final database, netlist, parasitics and GDS
$(STAMPS)/final: $(OUT)/routed.odb FORCE
	$(call stamp,$(OUT)/routed.odb flow/backend.mk)

$(OUT)/final.odb: $(STAMPS)/final
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	cp $(RESULTS)/6_final.v $(OUT)/final.v
	cp $(RESULTS)/6_final.sdc $(OUT)/final.sdc
	cp $(RESULTS)/6_final.spef $(OUT)/final.spef
	cp $(RESULTS)/6_final.odb $@

final: $(OUT)/final.odb

# engineering change on the routed database
# sign-off's parasitics are extracted from the routed database in a session of
# their own, because extraction drops the router's patches from the wires
ECO_WORK = $(FLOW_LOGS)/eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_ENV = DBF_WORK=$(ECO_WORK) DBF_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef \
	DBF_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules



$(STAMPS)/eco: $(OUT)/final.odb FORCE
	$(call stamp,$(OUT)/final.odb $(FLOW_SETTINGS) flow/eco.tcl flow/tie_reach.tcl flow/group_skew.tcl $(ECO_HOLD) flow/sram_antenna.tcl flow/gate_antenna.tcl flow/signoff_parasitics.tcl flow/clock_lead.tcl flow/scan_hold.tcl flow/parasitics.tcl constraints/dbf_func.sdc $(MACRO_LIBS))

$(OUT)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(WORK)/logs/ihp-sg13g2/$(DESIGN)/eco
	echo 'read_db $(OUT)/final.odb; source flow/signoff_parasitics.tcl; write_signoff_parasitics $(ECO_WORK)/routed.spef $(ECO_WORK)/routed' | \
		$(ECO_ENV) $(OPENROAD) > $(ECO_WORK)/extract.log 2>&1 || { cat $(ECO_WORK)/extract.log; exit 1; }
	$(ECO_ENV) $(ECO_SETTINGS) DBF_ODB=$(OUT)/final.odb DBF_OUTPUT=$(ECO_WORK)/eco PLATFORM_DIR=$(KIT) \
		DBF_SDC=constraints/dbf_func.sdc DBF_SCAN_FREE=1 \
		DBF_SLOW_LIBS="$(SLOW_LIBS)" DBF_TYP_LIBS="$(TYP_LIBS)" DBF_FAST_LIBS="$(FAST_LIBS)" \
		$(OPENROAD) flow/eco.tcl > $(ECO_WORK)/eco.log 2>&1 || { tail -n 40 $(ECO_WORK)/eco.log; exit 1; }
	grep -E "^(spare cells|routed|after|  slew|  clock|  setup|nets to route|SRAM|gate|instances|antenna|port|clock pin|clock buffer|clock groups)" $(ECO_WORK)/eco.log
	$(if $(ECO_HOLD),for pass in 1 2 3; do \
		$(ECO_ENV) $(ECO_SETTINGS) DBF_OUTPUT=$(ECO_WORK)/eco PLATFORM_DIR=$(KIT) DBF_SDC=constraints/dbf_func.sdc DBF_SCAN_FREE=1 \
			DBF_SLOW_LIBS="$(SLOW_LIBS)" DBF_TYP_LIBS="$(TYP_LIBS)" DBF_FAST_LIBS="$(FAST_LIBS)" \
			$(OPENROAD) $(ECO_HOLD) > $(ECO_WORK)/hold_$$pass.log 2>&1 || { tail -n 40 $(ECO_WORK)/hold_$$pass.log; exit 1; }; \
		echo "hold pass $$pass"; \
		grep -E "^(extracted layout|after hold|routed hold|hold pass|nets to route|instances added|hold cells copied)" $(ECO_WORK)/hold_$$pass.log; \
		if grep -q "nothing changed" $(ECO_WORK)/hold_$$pass.log; then break; fi; \
	done)
	cp $(ECO_WORK)/eco.def $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.gds $(OUT)/eco.gds
	cp $(ECO_WORK)/eco.v $(ECO_WORK)/eco.sdc $(ECO_WORK)/eco.spef $(OUT)/
	cp $(ECO_WORK)/eco.odb $@

eco: $(OUT)/eco.odb

# checks
SLOW_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(MACRO_LIBS))
FAST_LIBS = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(MACRO_LIBS))
OPENROAD = openroad -exit -no_init -threads 4
CHECKS = $(FLOW_LOGS)/checks

define check_placed
	$(3) DBF_ODB=$(OUT)/placed.odb DBF_SDC=$(2) DBF_SLOW_LIBS="$(SLOW_LIBS)" DBF_FAST_LIBS="$(FAST_LIBS)" \
		$(OPENROAD) scripts/check_placed.tcl > $(CHECKS)/placed_$(1).log 2>&1 || { cat $(CHECKS)/placed_$(1).log; exit 1; }
endef

# each SDC is read as the flow reads it and as sign-off reads each mode; an object
# not found there or in the flow's own logs fails
check-placed: $(OUT)/placed.odb
	@mkdir -p $(CHECKS)
	$(call check_placed,flow,constraints/dbf_func.sdc,DBF_SCAN_FREE=1)
	$(call check_placed,func,constraints/dbf_func.sdc)
	$(call check_placed,shift,constraints/dbf_shift.sdc)
	grep -h "^FAIL\|^check_placed" $(CHECKS)/placed_*.log
	! grep -E "WARNING STA-[0-9]+\].*not found" $(CHECKS)/placed_*.log $(LOGS)/2_*.log $(LOGS)/3_*.log

check-floorplan: $(OUT)/floorplan.odb $(OUT)/placed.odb
	DBF_ODB=$(OUT)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	DBF_ODB=$(OUT)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# picture and density map of the placed design
LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)

$(OUT)/placed.png: $(OUT)/placed.odb
	echo 'read_db $(OUT)/placed.odb; write_def $(OUT)/placed.def' | $(OPENROAD)
	python3 scripts/layout_image.py $(OUT)/placed.def $@ $(LEFS)

# macro clock lead, hold at the macro pins and skew at the port registers, and
# the worst path of each group of the architecture
REPORT_DB ?= $(OUT)/cts.odb
REPORT_ENV = DBF_ODB=$(REPORT_DB) DBF_SDC=constraints/dbf_func.sdc DBF_SLOW_LIBS="$(SLOW_LIBS)" DBF_FAST_LIBS="$(FAST_LIBS)"

clock-report: $(REPORT_DB)
	@mkdir -p $(CHECKS)
	$(REPORT_ENV) \
		$(OPENROAD) scripts/report_clock.tcl > $(CHECKS)/clock.log 2>&1 || { cat $(CHECKS)/clock.log; exit 1; }
	cat $(CHECKS)/clock.log

path-report: $(REPORT_DB)
	@mkdir -p $(CHECKS)
	$(REPORT_ENV) $(if $(filter %placed.odb,$(REPORT_DB)),,DBF_CLOCK_TREE=1) \
		$(OPENROAD) scripts/report_paths.tcl > $(CHECKS)/paths.log 2>&1 || { cat $(CHECKS)/paths.log; exit 1; }
	cat $(CHECKS)/paths.log

# clock tree and power of a database
# REPORT_VIEWS names a folder of NAME_slow.spef, NAME_typ.spef and NAME_fast.spef
# extracted from it, else the parasitics are estimated as in the flow
REPORT_VIEWS ?=
REPORT_ESTIMATE ?= placement
REPORT_PARASITICS_ENV = $(if $(REPORT_VIEWS),DBF_SPEF_DIR=$(REPORT_VIEWS),DBF_ESTIMATE=$(REPORT_ESTIMATE))

clock-tree-report: $(REPORT_DB) $(MACRO_LIBS)
	@mkdir -p $(CHECKS)
	$(REPORT_ENV) DBF_TYP_LIBS="$(TYP_LIBS)" $(REPORT_PARASITICS_ENV) \
		$(OPENROAD) scripts/report_clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1 || { cat $(CHECKS)/clock_tree.log; exit 1; }
	cat $(CHECKS)/clock_tree.log

# routing demand against capacity from the global router's map and guides
congestion-map: $(OUT)/grt.odb
	@mkdir -p $(CHECKS)
	openroad -python -no_splash -no_init scripts/congestion_map.py --png $(CHECKS)/congestion.png \
		$(RESULTS)/5_1_grt.odb $(RESULTS)/route.guide

# the workload's load and idle windows by group and unit at three corners
power-report: $(REPORT_DB)
	scripts/power_report.sh --design $(DESIGN) --odb $(REPORT_DB) $(if $(REPORT_VIEWS),--views $(REPORT_VIEWS),--estimate $(REPORT_ESTIMATE))

# flow slack at global routing beside sign-off's, on sign-off's ten worst setup endpoints
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
CORRELATION_PARASITICS ?= flow/parasitics.tcl
CORRELATION_ENV = PLATFORM_DIR=$(KIT) DBF_SDC=constraints/dbf_func.sdc DBF_SLOW_LIBS="$(SLOW_LIBS)" DBF_FAST_LIBS="$(FAST_LIBS)" \
	DBF_PARASITICS=$(CORRELATION_PARASITICS) DBF_SIGNOFF=$(SIGNOFF_OUT)/timing/func/slow_1p08V_125C

correlation:
	@mkdir -p $(CHECKS)
	$(CORRELATION_ENV) DBF_ODB=$(OUT)/grt.odb DBF_ROUTED_ODB=$(OUT)/final.odb \
		DBF_SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		$(OPENROAD) scripts/report_correlation.tcl > $(CHECKS)/correlation.log 2>&1 || { cat $(CHECKS)/correlation.log; exit 1; }
	$(CORRELATION_ENV) DBF_ODB=$(OUT)/final.odb DBF_ESTIMATE=placement \
		$(OPENROAD) scripts/report_correlation.tcl > $(CHECKS)/correlation_placed.log 2>&1 || { cat $(CHECKS)/correlation_placed.log; exit 1; }
	cat $(CHECKS)/correlation.log $(CHECKS)/correlation_placed.log

# sign-off's ten worst setup endpoints at the slow corner, with their parts, and
# the same endpoints at placement, after the tree, routed before the ECO and after it
SETUP_PATHS = $(CHECKS)/setup_paths
SETUP_ENV = PLATFORM_DIR=$(KIT) DBF_SDC=constraints/dbf_func.sdc DBF_SLOW_LIBS="$(SLOW_LIBS)" DBF_FAST_LIBS="$(FAST_LIBS)" \
	DBF_SIGNOFF=$(SIGNOFF_OUT)/timing/func/slow_1p08V_125C DBF_PARASITICS=flow/parasitics.tcl DBF_ESTIMATE=placement

define setup_stage
	$(SETUP_ENV) $(2) DBF_JSON=$(SETUP_PATHS)/$(1).json \
		$(OPENROAD) scripts/report_setup_paths.tcl > $(SETUP_PATHS)/$(1).log 2>&1 || { cat $(SETUP_PATHS)/$(1).log; exit 1; }
endef

setup-paths:
	@mkdir -p $(SETUP_PATHS)
	$(call setup_stage,placed,DBF_ODB=$(OUT)/placed.odb)
	$(call setup_stage,tree,DBF_ODB=$(OUT)/cts.odb DBF_CLOCK_TREE=1)
	$(call setup_stage,routed,DBF_ODB=$(OUT)/final.odb DBF_CLOCK_TREE=1 DBF_SPEF=$(FLOW_LOGS)/eco/routed_slow.spef)
	$(call setup_stage,eco,DBF_ODB=$(OUT)/eco.odb DBF_CLOCK_TREE=1 DBF_SPEF=$(FLOW_LOGS)/eco/eco_slow.spef)
	$(call setup_stage,signoff,DBF_ODB=$(OUT)/eco.odb DBF_CLOCK_TREE=1 DBF_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
	python3 scripts/setup_paths.py $(foreach stage,placed tree routed eco signoff,$(stage)=$(SETUP_PATHS)/$(stage).json) | tee $(SETUP_PATHS)/report.txt

# constant-driven pins by unit and kind, and every tie cell with its fanout, farthest
# load and load classes, against the bounds of the shared ties where the design sets them
# TIE_FAULT=far_load reports a copy in which the loads of one tie hang on a far tie
TIE_DB ?= $(OUT)/eco.odb
TIE_FAULT ?=
TIE_BOUNDS = $(if $(filter dbf,$(DESIGN)),$(shell sed -n 's/^export \(DBF_TIE_FANOUT\|DBF_TIE_REACH\) = \(.*\)/\1=\2/p' flow/dbf.mk))

tie-report:
	$(if $(filter dbf,$(DESIGN)),$(if $(word 2,$(TIE_BOUNDS)),,$(error flow/dbf.mk does not set DBF_TIE_FANOUT and DBF_TIE_REACH)))
	@mkdir -p $(CHECKS)
	$(TIE_BOUNDS) DBF_ODB=$(TIE_DB) $(if $(TIE_FAULT),DBF_FAULT=$(TIE_FAULT) DBF_FAULT_ODB=$(CHECKS)/tie_loads_$(TIE_FAULT).odb) \
		$(OPENROAD) scripts/report_tie_loads.tcl > $(CHECKS)/tie_loads.log 2>&1 || { cat $(CHECKS)/tie_loads.log; exit 1; }
	cat $(CHECKS)/tie_loads.log

early: $(OUT)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/placed.odb --out $(FLOW_LOGS)/early -j 4

ci-flow: check-placed check-floorplan early

# whole sign-off run and the project's own checks
# the run takes hours, so its log and the own checks' logs stay in $(FLOW_LOGS)/signoff
SIGNOFF_ARGS ?=

define own_check
if [ -e scripts/own/$(1) ]; then ./scripts/own/$(1) --design $(DESIGN) $(2) > $(FLOW_LOGS)/signoff/$(1).log 2>&1 || status=1; echo "$(1): $$(tail -n 1 $(FLOW_LOGS)/signoff/$(1).log)"; fi;
endef

signoff: $(OUT)/eco.odb
	@mkdir -p $(FLOW_LOGS)/signoff
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 -D build=$(OUT) $(SIGNOFF_ARGS) > $(FLOW_LOGS)/signoff/run.log 2>&1 || status=1; \
	tail -n 1 $(FLOW_LOGS)/signoff/run.log; \
	make --no-print-directory check-floorplan > $(FLOW_LOGS)/signoff/check_floorplan.log 2>&1 || status=1; \
	echo "check_floorplan: $$(tail -n 1 $(FLOW_LOGS)/signoff/check_floorplan.log)"; \
	$(call own_check,stall_phases.sh) \
	$(call own_check,reset_pins.sh) \
	$(call own_check,reset_align.sh) \
	$(call own_check,xcheck.sh) \
	$(call own_check,scan_shift.py,--netlist $(OUT)/eco.v) \
	$(call own_check,scan_hold.sh,--odb $(OUT)/eco.odb) \
	$(call own_check,clock_lead.sh,--odb $(OUT)/eco.odb --parasitics build/signoff/$(DESIGN)/parasitics) \
	$(call own_check,steering_reset.sh,--odb $(OUT)/eco.odb --parasitics build/signoff/$(DESIGN)/parasitics --jobs 8) \
	$(call own_check,clock_loads.sh,--odb $(OUT)/eco.odb) \
	$(if $(filter dbf,$(DESIGN)),$(call own_check,spare_cells.sh,--odb $(OUT)/eco.odb)) \
	make --no-print-directory handoff > $(FLOW_LOGS)/signoff/handoff.log 2>&1 || status=1; \
	echo "handoff: $$(tail -n 1 $(FLOW_LOGS)/signoff/handoff.log)"; \
	$(call own_check,handoff_check.sh,--views $(HANDOFF) --odb $(OUT)/eco.odb) \
	$(call own_check,antenna_strict.sh,--gds $(HANDOFF)/$(DESIGN).gds --odb $(OUT)/eco.odb --threads 4) \
	$(call own_check,power_ratio.sh,--odb $(OUT)/eco.odb --views $(HANDOFF)) \
	exit $$status

# hand-off views
# each timing view is written in a session of its own, from the SDC without drivers,
# and each mode's SDC once for every corner
HANDOFF = $(OUT)/handoff
TYP_LIBS = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(filter %_typ_1p20V_25C.lib,$(MACRO_LIBS))
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typ = $(TYP_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
VIEW_ENV = DBF_ODB=$(OUT)/eco.odb DBF_OUT=$(HANDOFF) DBF_RULES=$(KIT)/rcx_patterns.rules DBF_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef

define view
	$(VIEW_ENV) $(2) openroad -exit -no_init -threads 3 $(3) > $(HANDOFF)/$(1).log 2>&1 || { cat $(HANDOFF)/$(1).log; exit 1; }

endef

# the abstract of the routed block before the ECO, which the ECO must leave as it was,
# and that of release 1.0.1, which a later release must keep to stay a drop-in replacement
FINAL_ABSTRACT = $(WORK)/handoff/$(DESIGN)_final.lef
RELEASE_ABSTRACT = $(if $(filter dbf,$(DESIGN)),signoff/reference/dbf_1.0.1.lef)

handoff: $(OUT)/eco.odb $(OUT)/final.odb
	@mkdir -p $(HANDOFF) $(dir $(FINAL_ABSTRACT))
	cp $(OUT)/eco.gds $(HANDOFF)/$(DESIGN).gds
	$(call view,lef,,scripts/handoff_layout.tcl)
	$(call view,lef_final,DBF_ODB=$(OUT)/final.odb DBF_LEF=$(FINAL_ABSTRACT),scripts/handoff_layout.tcl)
	tclsh scripts/compare_abstracts.tcl $(FINAL_ABSTRACT) $(HANDOFF)/$(DESIGN).lef
	$(if $(RELEASE_ABSTRACT),tclsh scripts/compare_abstracts.tcl $(RELEASE_ABSTRACT) $(HANDOFF)/$(DESIGN).lef)
	$(call view,netlist,DBF_LIBS="$(TYP_LIBS)",scripts/handoff_netlist.tcl)
	$(foreach corner,slow typ fast,$(call view,$(corner),DBF_CORNER=$(corner) DBF_LIBS="$(CORNER_LIBS_$(corner))" \
		DBF_SDC=constraints/dbf_func.sdc DBF_VIEWS=1,scripts/handoff_corner.tcl))
	$(foreach mode,func shift,$(foreach corner,slow typ fast,$(call view,$(mode)_$(corner),DBF_MODE=$(mode) DBF_CORNER=$(corner) \
		DBF_LIBS="$(CORNER_LIBS_$(corner))" DBF_SDC=constraints/dbf_$(mode).sdc,scripts/handoff_sdc.tcl)))
	$(if $(filter dbf,$(DESIGN)),$(call spare_map,$(OUT)/eco.odb))
	ls -l $(HANDOFF)
	@echo "hand-off views written to $(HANDOFF)"

# spare cells with their ties, clock net and scan neighbours, for metal-only changes
SPARE_DB ?= $(OUT)/eco.odb
SPARE_MAP = $(HANDOFF)/$(DESIGN)_spares.csv

define spare_map
	rm -f $(SPARE_MAP)
	DBF_ODB=$(1) DBF_CSV=$(SPARE_MAP) $(OPENROAD) scripts/spare_map.tcl > $(HANDOFF)/spare_map.log 2>&1 || { cat $(HANDOFF)/spare_map.log; exit 1; }
	tail -n 1 $(HANDOFF)/spare_map.log

endef

spare-map:
	@mkdir -p $(HANDOFF)
	$(call spare_map,$(SPARE_DB))
