include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the derivative: each bank is two 128 x 64 SRAMs, one above the other in the site of a 256 x 64 SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow_128x64/synth/body_demod.v
export SRAM_MASTER = fakeram7_128x64
export SRAM_STACK = 2
# the router cannot reach the pins next to the edge where two macros abut; the gap is the common multiple of
# the row height and the M4 pitch, so that both macros keep their pins on the M4 tracks
export SRAM_STACK_GAP = 2.16
# a lead of 60 ps at SS is about 30 to 34 ps at FF, where the macros' inputs keep 21 ps or more of hold slack
# before any padding (run 31)
export SRAM_CLOCK_LEAD_PS = 60
