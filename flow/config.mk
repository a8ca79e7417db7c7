export DESIGN_NAME = body_demod
export DESIGN_NICKNAME = body_demod
export PLATFORM = asap7
export FLOW_VARIANT = base

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# setup is repaired at the slow corner and hold at both; the SRAM has one view, which serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/body_demod.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export FLOW_CONSTRAINTS = $(PROJECT_DIR)/constraints
export SDC_FILE = $(FLOW_CONSTRAINTS)/flow.sdc
# the flow's stages pass the constraints on as written by the timer, so the repair after the clock tree
# reads the file again under its own name
export FLOW_SDC_FILE = $(SDC_FILE)

# floorplan
export FLOOR_UTILIZATION = 0.52
export FLOOR_MAX_UTILIZATION = 0.62
export FLOOR_ASPECT = 1.5
# a common multiple of the row height and the M4 pitch, so that an SRAM flush with the bottom core edge
# has its pins on M4 tracks
export FLOOR_MARGIN = 2.16
export SRAM_MASTER = fakeram_256x64
# 20 um leaves 16 um rows between the halos of a pair, enough for taps, and puts the right SRAM on the
# site grid
export SRAM_CHANNEL = 20.0
export SRAM_HALO = 2.0
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# pins are placed with the outline, so that the flow's own pin placement after the first global
# placement is left out
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
# each unit of the plan in a region of its own, filled to the placement density, because emptier regions
# spread their units and crowd the lanes around them (placement TNS several times worse at 0.5)
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/unit_regions.tcl
export UNIT_REGION_UTILIZATION = $(PLACE_DENSITY)
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
# spare cells after the taps, a cluster every 16 um in both directions, about 1.5% of the cells; the APB
# arm's clusters carry hold delay cells, since a new clk_apb endpoint needs about 273 ps of padding at FF
export SPARE_PITCH_X = 16.0
export SPARE_PITCH_Y = 16.0
export SPARE_CLUSTER_WIDTH = 8.0
export SPARE_APB_DELAY_CELLS = 6
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 16
export SCAN_APB_CHAINS = 1
export SCAN_ASYNC_INPUTS = rst_core_n rst_apb_n
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60
# the unit regions hold only the global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/release_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree; its own timing repair waits until the SDC has been read again against the built tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# the SRAM clock branch from the body store's clock gate input: a root buffer, a buffer for each corner's
# macros halfway between the root and their clock pins, sized from the first list for the corner's mean, and
# each macro's clock gate and pin buffer, sized from the last two lists for the pin
export SRAM_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_CORNER_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_CORNER_SPLIT = 0.5
export SRAM_CLOCK_CORNER_CHOICES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_GATE_CHOICES = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
  ICGx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_CHOICES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The SRAMs are clocked this much ahead of their bank registers at SS. Their input hold binds at FF, where the
# branch's cells are about twice as fast and its wires no faster, so a lead of 75 ps at SS is about 34 to 43 ps
# at FF and leaves each SRAM's inputs 15 ps or more of hold slack at FF before any padding (run 31).
export SRAM_CLOCK_LEAD_PS = 75
# the bank registers' clock, at most this much after the port registers' mean at SS, and the buffers that can
# delay it after the store's gate
export SRAM_STORE_CLOCK_OFFSET_PS = 12
export SRAM_STORE_CLOCK_DELAY_CHOICES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# repair margins in ps; the SRAM inputs need hold at every corner, and the flow's estimate of hold
# at the fast corner runs a few ps ahead of sign-off's extraction
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# routing, then a repair of the last misses on extracted wires; the hooks hold the router's own commands
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = 3
export ROUTED_HOLD_MARGIN = 3

# finishing: the platform's filler and decap cells close every row; it has no rules for metal fill
export USE_FILL = 0
# slack at each corner and clock arrival of the extracted layout
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

export NUM_CORES = 8
