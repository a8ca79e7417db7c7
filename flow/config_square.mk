include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the base's netlist in a square outline, for a chip that gives the block a square slot with the same
# neighbours on the same sides
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow_square/synth/body_demod.v
export FLOOR_ASPECT = 1.0

# the pairs stay flush with the north and south core edges; pairs set in by SRAM_INSET um were the floorplan
# trial's other arrangement, which spread the lanes behind the pairs and left more congestion (run 34)
export SRAM_INSET ?= 0

# At 75 ps at SS the square's pins lead their bank registers by 37 to 44 ps at FF, and each SRAM's inputs keep
# 24.6 ps or more of hold slack at FF before any padding (run 34).
export SRAM_CLOCK_LEAD_PS = 75

export NUM_CORES = 4
