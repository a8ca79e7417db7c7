source $::env(FLOW_SCRIPTS)/scan_common.tcl
protect_spare_flops 0

# the SRAM clocks leave the tree: each macro's clock gate comes off the clock net, since a gate without a
# register behind it would stop the tree builder, and flow/cts_finish.tcl hangs the gates on a branch of
# their own once the tree stands. The branch starts at the input of the body store's clock gate, the gate
# of the registers that drive the macros' inputs.
proc register_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind ne "pin"} { return "" }
    set cell [$what getInst]
    if {[$cell findITerm CLK] ne "NULL"} { return $cell }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set ::sram_clock_gates {}
set store_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  lassign [driver_of [[$inst findITerm clk] getNet]] kind driver
  if {$kind ne "pin" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 830 "[$inst getName]: the clock pin is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set register [register_behind [$inst findITerm {addr_in[0]}]]
  if {$register eq ""} {
    utl::error FLW 831 "[$inst getName]: no register behind the address pin"
  }
  lassign [driver_of [[$register findITerm CLK] getNet]] kind driver
  if {$kind ne "pin" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 832 "[$inst getName]: the bank register [$register getName] is not behind a clock gate"
  }
  lappend store_gates [[$driver getInst] getName]
  lappend ::sram_clock_gates [$inst getName] [$gate getName]
  [$gate findITerm CLK] disconnect
}
set store_gates [lsort -unique $store_gates]
if {[llength $store_gates] != 1} {
  utl::error FLW 833 "the SRAMs' bank registers are behind [llength $store_gates] clock gates, not one: $store_gates"
}
set ::sram_store_gate [lindex $store_gates 0]
puts "clock tree: [expr {[llength $::sram_clock_gates] / 2}] SRAM clock gates taken off the tree, branch at $::sram_store_gate"

# clock wires are estimated on M5, where the trunks run
set_wire_rc -clock -layer M5
