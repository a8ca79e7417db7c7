# rows stop short of each SRAM by its halo, so no row beside it is left too short for a tap
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SRAM_HALO) \
  -halo_width_y $::env(SRAM_HALO)

source $::env(FLOW_SCRIPTS)/spare_cells.tcl
