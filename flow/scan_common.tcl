# net and clock tracing shared by the chain stitching before and after the clock tree
proc driver_of {net} {
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return $what }
    if {$kind ne "pin"} { return "" }
    set cell [$what getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a synchronizer's first stage samples another clock or an asynchronous pin, and must not end a chain; its
# reset gate stands between the two, so the walk goes through a few levels of logic
proc first_stage {inst domain asynchronous} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      lassign [driver_of $net] kind what
      if {$kind eq "port"} {
        if {$what in $asynchronous} { return 1 }
        continue
      }
      if {$kind ne "pin"} continue
      set cell [$what getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master]} {
        if {[clock_root $cell] ne $domain} { return 1 }
        continue
      }
      if {[regexp {^(DFF|DHL|DLL|ICG)} $master] || [[$cell getMaster] isBlock]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# spare flops are protected from repair, but the stitching and the tree builder must reach them
proc protect_spare_flops {protect} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $protect
    }
  }
}
