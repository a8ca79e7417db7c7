source $::env(FLOW_SCRIPTS)/scan_common.tcl
protect_spare_flops 0

# the SRAM clock pins leave the tree, so that the tree builder does not balance them on a macro tree of
# their own; flow/cts_finish.tcl hangs them on their register tree once it stands. An SRAM behind a clock
# gate of its own keeps it, and the gate's clock pin leaves the tree instead, since a gate without a
# register behind it would stop the tree builder
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set pin [$inst findITerm clk]
  set gate ""
  set members [[$pin getNet] getITerms]
  foreach iterm $members {
    if {[llength $members] == 2 && [$iterm isOutputSignal]
        && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
  }
  lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "clock tree: [expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins taken off the tree"

# clock wires are estimated on M5, where the trunks run
set_wire_rc -clock -layer M5
