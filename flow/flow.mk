FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_PROJECT)/tools/tools.mk

# the layout: base, with eight 256 x 64 SRAMs, or 128x64, the derivative with sixteen 128 x 64 SRAMs
LAYOUT ?= base
ifeq ($(LAYOUT),base)
LAYOUT_FOLDER := flow
LAYOUT_DESIGN := design.json
LAYOUT_SRAM := fakeram_256x64
HANDOFF_FOLDER := handoff
# built at the faster speed grade, 1,209.6 MHz, and signed off at both grades; the functional constraints
# read the period from the environment, and sign-off passes each grade its own
export CLK_CORE_PERIOD_PS := 826.72
HANDOFF_GRADES := 1088 1210
LAYOUT_SRAM_COUNT := 8
LAYOUT_CLOCK_MHZ := 1,209.6
LAYOUT_VIEW_WAIVERS :=
LAYOUT_CONFIGS := signoff/body_demod.toml signoff/body_demod_fast_grade.toml
LAYOUT_POWER := signoff/body_demod_power.toml
LAYOUT_CHECKS := $$(CHECKS_COMMON) check-handshake check-sram-power-grade
LAYOUT_CHECK_ARGS :=
else ifeq ($(LAYOUT),128x64)
LAYOUT_FOLDER := flow_128x64
LAYOUT_DESIGN := design_128x64.json
LAYOUT_SRAM := fakeram7_128x64
HANDOFF_FOLDER := handoff_128x64
# one grade, 1,088.64 MHz
export CLK_CORE_PERIOD_PS := 918.58
HANDOFF_GRADES := 1088
LAYOUT_SRAM_COUNT := 16
LAYOUT_CLOCK_MHZ := 1,088.64
LAYOUT_VIEW_WAIVERS :=
# the view checks' own tests run with release 1.4's views
VIEWS_SELF_TEST ?=
LAYOUT_CONFIGS := signoff/body_demod_128x64.toml
LAYOUT_POWER := signoff/body_demod_128x64_power.toml
LAYOUT_CHECKS := $$(CHECKS_COMMON)
LAYOUT_CHECK_ARGS := CHECKS_DIR=$(FLOW_PROJECT)/build/checks_128x64 CHECKS_DESIGN=$(FLOW_PROJECT)/design_128x64.json \
  CHECKS_FLOW_CONFIG=$(FLOW_PROJECT)/flow/config_128x64.mk CHECKS_SIGNOFF=$(FLOW_PROJECT)/build/signoff/body_demod_128x64 \
  CHECKS_CONFIG=$(FLOW_PROJECT)/signoff/body_demod_128x64.toml \
  CHECKS_SRAM_ARGS='--macro fakeram7_128x64 --count 16 --band least' CHECKS_SRAM_COUNT=$(LAYOUT_SRAM_COUNT)
else ifeq ($(LAYOUT),square)
# the base in a square outline for a second chip: the base's netlist, closed at the base's clock, signed off at
# 1,088.64 MHz only
LAYOUT_FOLDER := flow_square
LAYOUT_DESIGN := design_square.json
LAYOUT_SRAM := fakeram_256x64
HANDOFF_FOLDER := handoff_square
export CLK_CORE_PERIOD_PS := 826.72
HANDOFF_GRADES := 1088
LAYOUT_SRAM_COUNT := 8
LAYOUT_CLOCK_MHZ := 1,088.64
LAYOUT_VIEW_WAIVERS :=
VIEWS_SELF_TEST ?=
LAYOUT_CONFIGS := signoff/body_demod_square.toml
LAYOUT_POWER := signoff/body_demod_square_power.toml
LAYOUT_CHECKS := $$(CHECKS_COMMON) check-handshake
# the chip's square slot departs from the specification's 3:2, so this layout's outline is held to 1:1
LAYOUT_CHECK_ARGS := CHECKS_DIR=$(FLOW_PROJECT)/build/checks_square CHECKS_DESIGN=$(FLOW_PROJECT)/design_square.json \
  CHECKS_FLOW_CONFIG=$(FLOW_PROJECT)/flow/config_square.mk CHECKS_SIGNOFF=$(FLOW_PROJECT)/build/signoff/body_demod_square \
  CHECKS_CONFIG=$(FLOW_PROJECT)/signoff/body_demod_square.toml CHECKS_OUTLINE_ARGS='--aspect 1.0'
# a thread count of its own, so that the three layouts side by side stay within the machine's cores while
# release 1.6's two keep the eight threads at which their layouts repeat
LAYOUT_THREADS := 4
else
$(error LAYOUT is base, 128x64 or square, not $(LAYOUT))
endif

FLOW_THREADS := $(or $(LAYOUT_THREADS),8)
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_DIR := $(FLOW_PROJECT)/build/$(LAYOUT_FOLDER)
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/body_demod/base
FLOW_REPORTS := $(FLOW_DIR)/reports/asap7/body_demod/base
FLOW_CONFIG := $(FLOW_PROJECT)/$(shell python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['flow']['config'])" $(FLOW_PROJECT)/$(LAYOUT_DESIGN))
FLOW_SDC := $(FLOW_PROJECT)/constraints/func.sdc
LAYOUT_SDC := $(FLOW_PROJECT)/constraints/flow.sdc
export FLOW_CONSTRAINTS := $(FLOW_PROJECT)/constraints

# cells that the flow never picks: small and congesting ones, scan and gating cells (placed by the
# scan swap and the RTL), and flops without a scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# synthesis at the slow corner, all three threshold flavours
FLOW_VTS := L R SL
FLOW_LIBS := $(foreach vt,$(FLOW_VTS),\
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
FLOW_MACRO_LIBS := $(FLOW_PLATFORM)/lib/NLDM/$(LAYOUT_SRAM).lib
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/$(LAYOUT_SRAM).lef

FLOW_RTL := $(shell python3 $(FLOW_PROJECT)/flow/design_files.py $(FLOW_PROJECT) $(LAYOUT_DESIGN))
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_OUT := $(SYNTH_DIR)/body_demod.v

# parameters of the top, NAME=VALUE, for trials only: the design is built with its own defaults
FLOW_PARAMETERS ?=

export SYNTH_TOP := body_demod
export SYNTH_FILES := $(FLOW_RTL)
export SYNTH_PARAMETERS := $(FLOW_PARAMETERS)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_SDC_DIR := /opt/signoff
export SYNTH_LIBS := $(FLOW_LIBS) $(FLOW_MACRO_LIBS)
export SYNTH_LEFS := $(FLOW_LEFS)
# synthesis puts clock gates on register enables, which the layout repair never picks
export SYNTH_DONT_USE := $(filter-out ICG*,$(FLOW_DONT_USE))
export SYNTH_THREADS := $(FLOW_THREADS)

# the layout steps run OpenROAD-flow-scripts on the synthesized netlist; make keeps its hands off
# the netlist copies, so a stage is redone only when its own inputs change. The steps of one call run
# one after the other (-j1), since under a parallel make the flow would start a step before the one
# that it copies from has ended.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_OUT) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# synthesis, again when the RTL, the constraints, the script or the trial parameters change
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo '$(FLOW_PARAMETERS) CLK_CORE_PERIOD_PS=$(CLK_CORE_PERIOD_PS)' | cmp -s - $@ \
	  || echo '$(FLOW_PARAMETERS) CLK_CORE_PERIOD_PS=$(CLK_CORE_PERIOD_PS)' > $@

ifeq ($(LAYOUT),square)
# the square lays out a copy of the base's netlist with its stages and reports, made by the base's own call
# without this call's settings
BASE_SYNTH_DIR := $(FLOW_PROJECT)/build/flow/synth
$(SYNTH_OUT): FORCE
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_PROJECT) LAYOUT=base synth-netlist
	@if ! cmp -s $(BASE_SYNTH_DIR)/body_demod.v $@ || ! cmp -s $(BASE_SYNTH_DIR)/parameters $(SYNTH_DIR)/parameters; then \
	  rm -rf $(SYNTH_DIR) && mkdir -p $(dir $(SYNTH_DIR)) && cp -r $(BASE_SYNTH_DIR) $(SYNTH_DIR) \
	  && echo "copied the base's netlist"; fi
else
$(SYNTH_OUT): $(FLOW_RTL) $(FLOW_SDC) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR)/parameters
	@test -n "$(FLOW_RTL)" || { echo "no RTL file list"; exit 1; }
	$(call synthesize,$(SYNTH_OUT),$(SYNTH_DIR))
	python3 $(FLOW_PROJECT)/flow/unit_cells.py $(SYNTH_OUT) > $(SYNTH_DIR)/synth_units.txt
	cat $(SYNTH_DIR)/synth_units.txt
endif

synth-netlist: $(SYNTH_OUT)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_OUT) $(LAYOUT_SDC)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	cp $(SYNTH_OUT) $@
	cp $(LAYOUT_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_DIR)/synth_units.txt $(SYNTH_DIR)/synth_results.txt $(SYNTH_DIR)/synth_cells.txt $(FLOW_REPORTS)/

synth: $(FLOW_RESULTS)/1_2_yosys.v

# cells by unit and the lanes' cells by engine and part, from synthesis of the RTL in UNIT_TREE (another work
# tree, say) with fixed borders around UNIT_MODULES; an empty UNIT_MODULES gives the flow's own grouping
UNIT_TREE ?= $(FLOW_PROJECT)
UNIT_LANES ?= 2
UNIT_DIR ?= $(FLOW_PROJECT)/build/units/lanes$(UNIT_LANES)
UNIT_MODULES ?= row_engine column_engine rounded_product dft3_kernel dft4_kernel dft7_kernel round_shift_sat
UNIT_PARTS ?= $(FLOW_PROJECT)/scripts/lane_parts_1.1.txt
UNIT_SCOPE ?= core.lanes

unit-cells: export SYNTH_FILES = $(shell python3 $(FLOW_PROJECT)/flow/design_files.py $(abspath $(UNIT_TREE)))
unit-cells: export SYNTH_SDC = $(abspath $(UNIT_TREE))/constraints/func.sdc
unit-cells: export SYNTH_PARAMETERS = LANES=$(UNIT_LANES)
unit-cells: export SYNTH_UNIT_MODULES = $(UNIT_MODULES)
unit-cells: UNIT_OUT = $(abspath $(UNIT_DIR))
unit-cells:
	@test -n "$(SYNTH_FILES)" || { echo "unit-cells: no RTL file list in $(UNIT_TREE)"; exit 1; }
	$(call synthesize,$(UNIT_OUT)/body_demod.v,$(UNIT_OUT),$(TOOLS_DIR)/synth_units.tcl)
	python3 $(FLOW_PROJECT)/scripts/cell_parts.py $(UNIT_OUT)/body_demod.v --depth 2 > $(UNIT_OUT)/units.txt
	python3 $(FLOW_PROJECT)/scripts/cell_parts.py $(UNIT_OUT)/body_demod.v --scope $(UNIT_SCOPE) \
	  --parts $(abspath $(UNIT_PARTS)) > $(UNIT_OUT)/lane_parts.txt
	cat $(UNIT_OUT)/units.txt $(UNIT_OUT)/lane_parts.txt

# floorplan, a database for each step: outline, pins and scan swap; SRAMs and unit regions; taps and spare
# cells; grid
FLOW_SCRIPTS := $(FLOW_PROJECT)/flow
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_CONFIG) \
    $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl pins.tcl scan_swap.tcl)
	$(FLOW_MAKE) do-1_synth do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb \
    $(addprefix $(FLOW_SCRIPTS)/,macros.tcl unit_regions.tcl)
	$(FLOW_MAKE) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
    $(addprefix $(FLOW_SCRIPTS)/,tapcell.tcl spare_cells.tcl)
	$(FLOW_MAKE) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_SCRIPTS)/pdn.tcl
	$(FLOW_MAKE) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# placement: first global placement and chain stitching, timing-driven global placement in the unit regions
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb \
    $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl scan_common.tcl release_regions.tcl)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# then repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# checks of a placed stage: constraints, supplies, macros, timing at the slow corner, DEF for the scripts;
# they read the functional constraints as sign-off does, with scan_en and test_mode held at 0
flow_check = cd $(FLOW_DIR) && FLOW_STAGE=$(1) FLOW_GRID=$(2) FLOW_CHECK_NAME=$(or $(3),$(1)) \
  FLOW_SDC=$(or $(4),$(FLOW_SDC)) FLOW_MUTATION=$(5) FLOW_PROJECT_DIR=$(FLOW_PROJECT) \
  FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_LIBS='$(FLOW_LIBS) $(FLOW_MACRO_LIBS)' \
  FLOW_PLATFORM=$(FLOW_PLATFORM) $(PNR_RUN) -log $(FLOW_REPORTS)/$(or $(3),$(1))_check.log \
  $(FLOW_PROJECT)/flow/check_stage.tcl

$(FLOW_REPORTS)/3_3_place_gp_check.txt: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_PROJECT)/flow/check_stage.tcl $(FLOW_SDC)
	$(call flow_check,3_3_place_gp,floorplan)

$(FLOW_REPORTS)/3_place_check.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_PROJECT)/flow/check_stage.tcl $(FLOW_SDC)
	$(call flow_check,3_place,placed)

place: $(FLOW_REPORTS)/3_place_check.txt
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.def $(FLOW_CONFIG) \
	  > $(FLOW_REPORTS)/3_place_floorplan.txt || { cat $(FLOW_REPORTS)/3_place_floorplan.txt; exit 1; }
	cat $(FLOW_REPORTS)/3_place_floorplan.txt

# clock tree, with the SRAM clock pins hung on the register tree and timing repaired against the tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(LAYOUT_SDC) \
    $(addprefix $(FLOW_SCRIPTS)/,cts_prepare.tcl cts_finish.tcl scan_common.tcl clock_report.tcl)
	$(FLOW_MAKE) do-4_1_cts do-4_cts

cts: $(FLOW_RESULTS)/4_cts.odb

# global route, with its repairs; it must end without overflow
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/global_route_prepare.tcl \
    $(TOOLS_DIR)/global_route_repair.tcl
	$(FLOW_MAKE) do-5_1_grt

global-route: $(FLOW_RESULTS)/5_1_grt.odb

# detailed route and filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(TOOLS_DIR)/routed_repair.tcl
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# final database, DEF, netlist and SPEF, then the GDS merged from the cells' layouts
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb $(FLOW_SCRIPTS)/final_report.tcl
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

final: $(FLOW_RESULTS)/6_final.gds

# hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode and grade
HANDOFF_DIR := $(FLOW_PROJECT)/build/$(HANDOFF_FOLDER)
HANDOFF_CORNERS := SS TT FF
handoff_libs = $(foreach vt,$(FLOW_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[12]*.lib*))) $(FLOW_MACRO_LIBS)

# the views come from the functional constraints without the board's driver, which write_timing_model would
# count into every arc, and without the on-chip-variation derates, which the model's clock-to-output arcs do
# not take while its setup and hold arcs do; the chip derates the model's arcs as it derates its cells
$(HANDOFF_DIR)/views.sdc: $(FLOW_SDC)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell\|^set_timing_derate' $(FLOW_SDC) > $@

$(HANDOFF_DIR)/body_demod_%.lib: $(FLOW_RESULTS)/6_final.def $(HANDOFF_DIR)/views.sdc $(FLOW_SCRIPTS)/handoff_views.tcl
	cd $(HANDOFF_DIR) && HANDOFF_CORNER=$* HANDOFF_LIBS='$(call handoff_libs,$*)' HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/views.sdc FLOW_RESULTS=$(FLOW_RESULTS) \
	  $(PNR_RUN) -log $(HANDOFF_DIR)/views_$*.log $(FLOW_SCRIPTS)/handoff_views.tcl > /dev/null
	test -s $@

# the constraints of each mode and speed grade as the timer resolves them, so that they need no helper script:
# body_demod_MODE_GRADE.sdc, the grade in MHz (1088 for 1,088.64 MHz, 1210 for 1,209.6 MHz)
grade_period_1088 := 918.58
grade_period_1210 := 826.72
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/body_demod_$(mode)_$(grade).sdc))
$(HANDOFF_SDCS): $(HANDOFF_DIR)/body_demod_%.sdc: $(FLOW_RESULTS)/6_final.def $(FLOW_CONSTRAINTS)/func.sdc \
    $(FLOW_CONSTRAINTS)/shift.sdc $(FLOW_SCRIPTS)/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)
	cd $(HANDOFF_DIR) && HANDOFF_CORNER=SS HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_NAME=$* \
	  CLK_CORE_PERIOD_PS=$(grade_period_$(word 2,$(subst _, ,$*))) HANDOFF_LIBS='$(call handoff_libs,SS)' \
	  HANDOFF_DIR=$(HANDOFF_DIR) FLOW_RESULTS=$(FLOW_RESULTS) \
	  $(PNR_RUN) -log $(HANDOFF_DIR)/sdc_$*.log $(FLOW_SCRIPTS)/handoff_views.tcl > /dev/null
	test -s $@

# checks of the views against the routed layout: the LEF against the DEF, and the Liberty at each corner
# against the flat timing of the routed block under the views' own constraints
VIEWS_CHECK_DIR := $(FLOW_DIR)/views
# the view checks' own tests of bad inputs, run with the block's views, and the earlier abstract whose pins
# the LEF must keep on their edges, in their order and with their shapes: release 1.2's, whose outline the
# new one may differ from, since it follows the synthesized area
VIEWS_SELF_TEST ?= 1
VIEWS_LEF_ORDER_AGAINST ?= $(FLOW_PROJECT)/tests/cases/release_1_2.lef
# inputs timed by a maximum delay alone, PORT=BOUND in ps, which the Liberty check times against every clock
VIEWS_ASYNC_INPUTS ?= rst_apb_n=800.0
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(HANDOFF_DIR)/body_demod_%.lib $(FLOW_SCRIPTS)/check_liberty.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	cd $(VIEWS_CHECK_DIR) && LIBERTY_CHECK_CORNER=$* LIBERTY_CHECK_LIBS='$(call handoff_libs,$*)' \
	  LIBERTY_CHECK_ASYNC='$(VIEWS_ASYNC_INPUTS)' \
	  LIBERTY_CHECK_DB=$(FLOW_RESULTS)/6_final.odb LIBERTY_CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  LIBERTY_CHECK_SDC=$(HANDOFF_DIR)/views.sdc LIBERTY_CHECK_OUT=$@ \
	  $(PNR_RUN) -log $(VIEWS_CHECK_DIR)/liberty_$*.log $(FLOW_SCRIPTS)/check_liberty.tcl > /dev/null
	test -s $@

view-checks: handoff $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).tsv)
	python3 $(FLOW_PROJECT)/scripts/check_lef.py $(HANDOFF_DIR)/body_demod.lef $(FLOW_RESULTS)/6_final.def \
	  $(if $(VIEWS_LEF_ORDER_AGAINST),--order-against $(VIEWS_LEF_ORDER_AGAINST)) \
	  > $(VIEWS_CHECK_DIR)/lef.txt; status=$$?; cat $(VIEWS_CHECK_DIR)/lef.txt; test $$status -eq 0
	python3 $(FLOW_PROJECT)/scripts/check_liberty.py $(VIEWS_CHECK_DIR) $(HANDOFF_DIR) $(LAYOUT_VIEW_WAIVERS) \
	  > $(VIEWS_CHECK_DIR)/liberty.txt; status=$$?; cat $(VIEWS_CHECK_DIR)/liberty.txt; test $$status -eq 0
	$(if $(VIEWS_SELF_TEST),cd $(FLOW_PROJECT) && python3 -m pytest -q tests/views_test.py)

# the kit has one set of extraction rules, so each corner's SPEF is the same extraction
handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/body_demod_$(corner).lib) \
    $(HANDOFF_SDCS) $(FLOW_RESULTS)/6_final.gds
	test -s $(HANDOFF_DIR)/body_demod.lef
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/body_demod.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/body_demod.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/body_demod_$(corner).spef;)
	ls -l $(HANDOFF_DIR)

# worst paths, hold padding by class and clock arrival of the routed layout, one session for each mode and
# corner as sign-off times them, at the faster grade's clock, then setup at SS at 1,088.64 MHz
PATH_REPORT_DIR := $(FLOW_REPORTS)/paths
PATH_REPORT_CORNERS := SS TT FF
$(foreach corner,$(PATH_REPORT_CORNERS),$(eval export PATH_REPORT_LIBS_$(corner) = $$(call handoff_libs,$(corner))))
path-report: $(FLOW_RESULTS)/6_final.def $(FLOW_SCRIPTS)/path_report.tcl $(FLOW_SCRIPTS)/clock_report.tcl
	rm -rf $(PATH_REPORT_DIR)
	mkdir -p $(PATH_REPORT_DIR)
	cd $(PATH_REPORT_DIR) && for mode in func shift; do for corner in $(PATH_REPORT_CORNERS); do \
	  PATH_REPORT_MODE=$$mode PATH_REPORT_CORNER=$$corner PATH_REPORT_DIR=$(PATH_REPORT_DIR) \
	    PATH_REPORT_CORNERS='$(PATH_REPORT_CORNERS)' PATH_REPORT_DB=$(FLOW_RESULTS)/6_final.odb \
	    PATH_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef PATH_REPORT_SDC=$(FLOW_CONSTRAINTS)/$$mode.sdc \
	    FLOW_SCRIPTS=$(FLOW_SCRIPTS) SRAM_MASTER=$(LAYOUT_SRAM) \
	    $(PNR_RUN) -log $(PATH_REPORT_DIR)/$${mode}_$$corner.log $(FLOW_SCRIPTS)/path_report.tcl > /dev/null \
	  || { tail -5 $(PATH_REPORT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cd $(PATH_REPORT_DIR) && PATH_REPORT_MODE=func PATH_REPORT_NAME=func_1088 CLK_CORE_PERIOD_PS=918.58 \
	  PATH_REPORT_CORNER=SS PATH_REPORT_DIR=$(PATH_REPORT_DIR) PATH_REPORT_CORNERS='$(PATH_REPORT_CORNERS)' \
	  PATH_REPORT_DB=$(FLOW_RESULTS)/6_final.odb PATH_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  PATH_REPORT_SDC=$(FLOW_CONSTRAINTS)/func.sdc FLOW_SCRIPTS=$(FLOW_SCRIPTS) SRAM_MASTER=$(LAYOUT_SRAM) \
	  $(PNR_RUN) -log $(PATH_REPORT_DIR)/func_1088_SS.log $(FLOW_SCRIPTS)/path_report.tcl > /dev/null \
	  || { tail -5 $(PATH_REPORT_DIR)/func_1088_SS.log; exit 1; }
	python3 $(FLOW_PROJECT)/scripts/path_summary.py $(PATH_REPORT_DIR) $(FLOW_REPORTS)/scan_chains.txt \
	  --srams $(LAYOUT_SRAM_COUNT) --clock $(LAYOUT_CLOCK_MHZ) > $(FLOW_REPORTS)/path_summary.txt || { cat $(FLOW_REPORTS)/path_summary.txt; exit 1; }
	cat $(FLOW_REPORTS)/path_summary.txt

# the whole flow to GDS and the views, then every sign-off check of the layout's configurations (both modes,
# and for release 1.4's layout both speed grades) and the project's own checks; the feed points of the drop
# analysis follow the final DEF
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
LAYOUT_SIGNOFF_ARGS = $(SIGNOFF_ARGS)
FLOW_FOLDER := $(patsubst $(FLOW_PROJECT)/%,%,$(FLOW_DIR))

signoff-layout: layout-views
	cd $(FLOW_PROJECT) && { failed=0; \
	  for config in $(LAYOUT_CONFIGS); do \
	    $(MAKE) --no-print-directory layout-signoff LAYOUT_SIGNOFF_CONFIG=$$config || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory layout-checks || failed=1; \
	  test $$failed -eq 0; }

# the steps of signoff-layout, which make signoff runs for the three layouts in turn
layout-views: $(FLOW_RESULTS)/6_final.gds handoff view-checks path-report
	python3 $(FLOW_PROJECT)/scripts/power_sources.py $(FLOW_RESULTS)/6_final.def $(FLOW_PROJECT)/$(LAYOUT_POWER)

LAYOUT_SIGNOFF_CONFIG ?= $(firstword $(LAYOUT_CONFIGS))
layout-signoff:
	cd $(FLOW_PROJECT) && signoff run $(LAYOUT_SIGNOFF_CONFIG) -D flow=$(FLOW_FOLDER) -j $(SIGNOFF_JOBS) $(LAYOUT_SIGNOFF_ARGS)

layout-checks:
	cd $(FLOW_PROJECT) && $(MAKE) --no-print-directory -f scripts/checks.mk checks CHECKS_FLOW=$(FLOW_DIR) \
	  CHECKS_STAGE=6_final CHECKS='$(LAYOUT_CHECKS)' $(LAYOUT_CHECK_ARGS)

# picture of the placed design, drawn by OpenROAD from the DEF
$(FLOW_DIR)/pictures/3_place.png: $(FLOW_REPORTS)/3_place_check.txt $(FLOW_PROJECT)/flow/picture.tcl
	mkdir -p $(dir $@)
	cd $(FLOW_DIR) && FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_PROJECT)/flow/picture.tcl > $(dir $@)/3_place.log 2>&1

flow-picture: $(FLOW_DIR)/pictures/3_place.png

# the stage check must refuse each of its own bad inputs
FLOW_CASES := $(FLOW_PROJECT)/tests/cases
flow-check-test: $(FLOW_RESULTS)/3_place.odb
	@passed=0; failed=0; \
	for case in "unmatched:$(FLOW_CASES)/check_unmatched.sdc::matches nothing" \
	            "unconstrained:$(FLOW_CASES)/check_unconstrained.sdc::unconstrained endpoint" \
	            "async_unbounded:$(FLOW_CASES)/check_async_unbounded.sdc::unconstrained endpoint" \
	            "macro_overlap::$(FLOW_CASES)/check_macro_overlap.tcl:overlap" \
	            "supply_open::$(FLOW_CASES)/check_supply_open.tcl:supply" \
	            "cell_off_row::$(FLOW_CASES)/check_cell_off_row.tcl:check_placement"; do \
	  name=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; rest=$${rest#*:}; \
	  mutation=$${rest%%:*}; wanted=$${rest#*:}; sdc=$${sdc:-$(LAYOUT_SDC)}; \
	  report=$(FLOW_REPORTS)/test_$${name}_check.failed.txt; rm -f $$report; \
	  if ( $(call flow_check,3_place,placed,test_$$name,$$sdc,$$mutation) ) > $(FLOW_REPORTS)/test_$$name.out 2>&1; then \
	    echo "FAIL $$name was not refused"; failed=$$((failed + 1)); \
	  elif grep -q "$$wanted" $$report 2>/dev/null; then \
	    echo "ok   $$name refused: $$(grep -m1 "$$wanted" $$report)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name failed without '$$wanted', see $(FLOW_REPORTS)/test_$$name.out"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# continuous integration: through placement, its checks, the floorplan check's own test, and the
# equivalence of the placed netlist
export EQUIV_TOP := body_demod
export EQUIV_FILES := $(FLOW_RTL)
export EQUIV_PARAMETERS := $(FLOW_PARAMETERS)
export EQUIV_LIBS := $(FLOW_LIBS)
export EQUIV_MACRO_LIBS := $(FLOW_MACRO_LIBS)
export EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_DIR := $(FLOW_DIR)/equivalence

flow-ci: $(FLOW_REPORTS)/3_3_place_gp_check.txt place flow-check-test
	python3 $(FLOW_PROJECT)/tests/check_floorplan_test.py $(FLOW_RESULTS)/3_place.def $(FLOW_CONFIG)
	$(call equivalence,$(SYNTH_OUT),$(FLOW_RESULTS)/3_place.v,$(EQUIV_DIR))

.PHONY: synth synth-netlist unit-cells floorplan place cts global-route route final handoff view-checks signoff-layout layout-views layout-signoff layout-checks path-report flow-ci flow-check-test flow-picture FORCE

# worst path by class, clock arrival of the port and through-bus input registers, and the SRAM pins' lead and
# input hold, at one corner of a stage: make class-paths CLASS_STAGE=5_1_grt CLASS_CORNER=SS
CLASS_STAGE ?= 6_final
CLASS_CORNER ?= SS
class-paths: $(FLOW_RESULTS)/$(CLASS_STAGE).odb $(FLOW_SCRIPTS)/class_paths.tcl
	cd $(FLOW_DIR) && CLASS_PATHS_LIBS='$(call handoff_libs,$(CLASS_CORNER))' CLASS_PATHS_CORNER=$(CLASS_CORNER) \
	  CLASS_PATHS_DB=$(FLOW_RESULTS)/$(CLASS_STAGE).odb CLASS_PATHS_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_PLATFORM) \
	  CLASS_PATHS_SPEF=$(if $(filter 6_final,$(CLASS_STAGE)),$(FLOW_RESULTS)/6_final.spef) \
	  $(PNR_RUN) -log $(FLOW_REPORTS)/class_paths_$(CLASS_STAGE)_$(CLASS_CORNER).log $(FLOW_SCRIPTS)/class_paths.tcl \
	  > /dev/null || { tail -5 $(FLOW_REPORTS)/class_paths_$(CLASS_STAGE)_$(CLASS_CORNER).log; exit 1; }
	grep -h "^setup \|^clock \|^sram " $(FLOW_REPORTS)/class_paths_$(CLASS_STAGE)_$(CLASS_CORNER).log \
	  | tee $(FLOW_REPORTS)/class_paths_$(CLASS_STAGE)_$(CLASS_CORNER).txt

.PHONY: class-paths

# setup slack by design group of a stage, slow corner, functional mode: make group-report GROUP_STAGE=4_cts
GROUP_STAGE ?= 4_cts
GROUP_SLACK ?= 100
group-report: $(FLOW_RESULTS)/$(GROUP_STAGE).odb $(FLOW_SCRIPTS)/group_report.tcl
	cd $(FLOW_DIR) && GROUP_REPORT_LIBS='$(call handoff_libs,SS)' GROUP_REPORT_DB=$(FLOW_RESULTS)/$(GROUP_STAGE).odb \
	  GROUP_REPORT_SPEF=$(if $(filter 6_final,$(GROUP_STAGE)),$(FLOW_RESULTS)/6_final.spef) \
	  GROUP_REPORT_SDC=$(FLOW_SDC) GROUP_REPORT_SLACK=$(GROUP_SLACK) PLATFORM_DIR=$(FLOW_PLATFORM) \
	  GROUP_REPORT_OUT=$(FLOW_REPORTS)/groups_$(GROUP_STAGE).tsv \
	  $(PNR_RUN) -log $(FLOW_REPORTS)/groups_$(GROUP_STAGE).log $(FLOW_SCRIPTS)/group_report.tcl > /dev/null
	python3 $(FLOW_PROJECT)/scripts/group_summary.py $(FLOW_REPORTS)/groups_$(GROUP_STAGE).tsv \
	  --period $(CLK_CORE_PERIOD_PS) | tee $(FLOW_REPORTS)/groups_$(GROUP_STAGE).txt

.PHONY: group-report
