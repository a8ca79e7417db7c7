# every flip-flop becomes its scan twin, with the test enable on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the twin has two more pins, so the cell is made anew under the same name
proc swap_to_scan {inst scan_master scan_enable} {
  set block [$inst getBlock]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  return $twin
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    swap_to_scan $inst $scan_master $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused]} {
  utl::error FLW 811 "registers without a scan twin: [join [lrange $refused 0 9] {, }]"
}

# the clock gates take the scan enable on their test pin; synthesis ties it low on the gates that it
# infers from register enables, and the tie cells left without a load go
set gates 0
set inferred 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne $scan_enable} {
    set driver NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
      utl::error FLW 812 "clock gate [$inst getName] has its test pin off scan_en and not tied low"
    }
    $pin disconnect
    $pin connect $scan_enable
    dict set ties [$driver getName] $driver
    incr inferred
  }
  incr gates
}
set removed 0
dict for {name tie} $ties {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $tie
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  incr removed
}

puts "scan: $swapped flip-flops swapped, $gates clock gates on scan_en ($inferred taken off tie cells, $removed tie cells removed)"
