# timing of a routed stage at one corner in one mode: worst paths, the paths through the hold padding, and the
# clock arrival at the port registers and SRAMs; written to PATH_REPORT_DIR as MODE_CORNER.*
set mode $::env(PATH_REPORT_MODE)
set corner $::env(PATH_REPORT_CORNER)
set out_dir $::env(PATH_REPORT_DIR)
set name $mode
if {[info exists ::env(PATH_REPORT_NAME)]} { set name $::env(PATH_REPORT_NAME) }
set prefix $out_dir/${name}_$corner

foreach lib $::env(PATH_REPORT_LIBS_$corner) { read_liberty $lib }
read_db $::env(PATH_REPORT_DB)
read_spef $::env(PATH_REPORT_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PATH_REPORT_SDC)

proc pin_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "-" }
  return [get_name $clock]
}

proc hold_cell {name} {
  return [regexp {^hold[0-9]+/} $name]
}

# one line a path: slack, start, end, clocks, and the delay added by hold padding along it
proc path_line {path} {
  set start [pin_name [get_property $path startpoint]]
  set end [pin_name [get_property $path endpoint]]
  set padding 0.0
  set last_arrival ""
  set last_pin ""
  foreach point [get_property $path points] {
    set name [pin_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$last_pin ne "" && [hold_cell $last_pin] && [string match */A $last_pin] && [string match */Y $name]} {
      set padding [expr {$padding + $arrival - $last_arrival}]
    }
    set last_pin $name
    set last_arrival $arrival
  }
  return [format "%.1f\t%s\t%s\t%s\t%s\t%.1f" [get_property $path slack] $start $end \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] $padding]
}

# worst setup and hold paths
foreach {side count} {max 20 min 20} {
  set file [open $prefix.$side.tsv w]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $file [path_line $path]
  }
  close $file
}

# every endpoint of the APB reset pin, which is bounded as an asynchronous input in both modes
set file [open $prefix.rst_apb_n.tsv w]
foreach path [find_timing_paths -path_delay max -from [get_ports rst_apb_n] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
  puts $file [path_line $path]
}
close $file
if {$name ne $mode} { exit }

# every pin that hold padding drives, and the worst hold path through it
set block [ord::get_db_block]
set endpoints {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set name [[$load getInst] getName]
      if {[regexp {^hold[0-9]+$} $name]} continue
      dict set endpoints "$name/[[$load getMTerm] getName]" 1
    }
    foreach bterm [$net getBTerms] { dict set endpoints [$bterm getName] 1 }
  }
}
set file [open $prefix.padded.tsv w]
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {$pin eq ""} { set pin [get_ports -quiet [string map {[ \[ ] \]} $name]] }
  if {$pin eq ""} {
    puts $file "$name\tunknown"
    continue
  }
  set paths [find_timing_paths -path_delay min -through $pin -endpoint_path_count 1]
  if {![llength $paths]} { set paths [find_timing_paths -path_delay min -to $pin -endpoint_path_count 1] }
  if {![llength $paths]} {
    puts $file "$name\tuntimed"
    continue
  }
  puts $file "$name\t[path_line [lindex $paths 0]]"
}
close $file

# the hold buffers' own connections, once: name, cell, driver of the input, loads of the output
if {$corner eq [lindex $::env(PATH_REPORT_CORNERS) 0] && $mode eq "func"} {
  set file [open $out_dir/padding_cells.tsv w]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set driver "-"
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} { lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]" }
        }
        foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
      } else {
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} { set driver "[[$source getInst] getName]/[[$source getMTerm] getName]" }
        }
        foreach bterm [$net getBTerms] { set driver [$bterm getName] }
      }
    }
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$driver\t[join $loads { }]"
  }
  close $file
}

# clock arrival at the port registers and SRAM clock pins
set ::env(REPORTS_DIR) $out_dir
set ::env(CLOCK_REPORT_STAGE) ${mode}_$corner
source $::env(FLOW_SCRIPTS)/clock_report.tcl
