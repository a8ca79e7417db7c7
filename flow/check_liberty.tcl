# flat timing of the routed block at one corner, for the comparison with the block's Liberty view; written to
# LIBERTY_CHECK_OUT as tab-separated lines, read by scripts/check_liberty.py
set corner $::env(LIBERTY_CHECK_CORNER)
foreach lib $::env(LIBERTY_CHECK_LIBS) { read_liberty $lib }
read_db $::env(LIBERTY_CHECK_DB)

# the same session as the view's own: propagated clocks, source latency 0
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_CHECK_SPEF)
set_clock_latency -source 0 [all_clocks]

# LIBERTY_CHECK_DERATE=off takes the on-chip variation out, to tell a derate that the view lacks from
# other differences
if {[info exists ::env(LIBERTY_CHECK_DERATE)] && $::env(LIBERTY_CHECK_DERATE) eq "off"} {
  unset_timing_derate
}

set out [open $::env(LIBERTY_CHECK_OUT) w]
puts $out "corner\t$corner"

# insertion delay, mean arrival at the registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [format "insertion\t%s\t%.2f" $name [mean_clock_arrival $name]]
}

# the clock of each port, taken from the constraints' own budgets before they are replaced
proc port_clock {from_or_to port} {
  set paths [find_timing_paths $from_or_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  set side [expr {$from_or_to eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  set clock [get_property [lindex $paths 0] $side]
  if {$clock eq "" || $clock eq "NULL"} { return "" }
  return [get_name $clock]
}

set clock_ports [get_ports [lmap clock [all_clocks] { get_name $clock }]]
set inputs {}
foreach port [all_inputs] {
  if {$port in $clock_ports} continue
  lappend inputs $port [port_clock -from $port]
}
set outputs {}
foreach port [all_outputs] { lappend outputs $port [port_clock -to $port] }

# Every input gets input delay 0 against its own clock without the reference pin, and the clocks lose their
# uncertainty, so that a path's slack gives the requirement at the port directly: the setup requirement is
# the capture edge minus the setup slack, the hold requirement the negative hold slack. The reference pin
# would add the clock arrival at that register and a reconvergence credit, and the uncertainty is left to
# the integrator, as in the Liberty view.
foreach {port clock} $inputs {
  if {$clock eq ""} continue
  set_input_delay 0 -clock $clock $port
}
set_clock_uncertainty 0 [all_clocks]

# outputs likewise lose the reference pin, whose reconvergence credit would rank the paths to a port by
# more than their arrival
foreach {port clock} $outputs {
  if {$clock eq ""} continue
  set_output_delay 0 -clock $clock $port
}

# worst path from a port to a register of the port's own clock; output ports and the other clock's registers
# are left to the paths behind them
proc register_path {port transition side clock} {
  set paths [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 50 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || $end_clock eq "NULL" || [get_name $end_clock] ne $clock} continue
    return $path
  }
  return ""
}

# An asynchronous input has no budget but a maximum delay (LIBERTY_CHECK_ASYNC, PORT=BOUND in ps), and the
# view gives it a setup arc against each clock whose registers it reaches. Its setup requirement counts
# from that bound in place of the clock's period. The bound leaves out the clock's arrival at the first
# stage, which the view's arc counts from the clock's edge at the pin, so that arrival is written beside it.
set asynchronous [dict create]
if {[info exists ::env(LIBERTY_CHECK_ASYNC)]} {
  foreach entry $::env(LIBERTY_CHECK_ASYNC) {
    lassign [split $entry =] name bound
    dict set asynchronous $name $bound
  }
}

# setup and hold requirement of each input, for a rising and a falling input
proc input_lines {out port clock period {checks {setup max hold min}} {capture 0}} {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {check side} $checks {
      set path [register_path $port $transition $side $clock]
      if {$path eq ""} {
        puts $out "input\t$name\t$clock\t$check\t$transition\tnone"
        continue
      }
      set start [lindex [get_property $path points] 0]
      set launch [get_property $start arrival]
      set slack [get_property $path slack]
      if {$check eq "setup"} {
        set value [expr {$period - $slack - $launch}]
      } else {
        set value [expr {$launch - $slack}]
      }
      puts $out [format "input\t%s\t%s\t%s\t%s\t%.3f\t%s" $name $clock $check $transition $value \
        [get_full_name [get_property $path endpoint]]]
      if {$capture} {
        set clock_pin [get_property $path endpoint_clock_pin]
        puts $out [format "capture\t%s\t%s\t%s\t%s\t%.3f\t%s" $name $clock $check $transition \
          [get_property $clock_pin arrival_min_rise] [get_full_name $clock_pin]]
      }
    }
  }
}

foreach {port clock} $inputs {
  set name [get_full_name $port]
  if {[dict exists $asynchronous $name]} {
    puts $out "asynchronous\t$name"
    foreach clock [all_clocks] {
      input_lines $out $port [get_name $clock] [dict get $asynchronous $name] {setup max} 1
    }
    # the view also gives the pin a hold arc against each clock, as timed from that clock's edge at the pin,
    # so hold is timed the same way here, one clock at a time
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock $port
      input_lines $out $port [get_name $clock] 0 {hold min}
      unset_input_delay -clock $clock $port
    }
    dict unset asynchronous $name
    continue
  }
  if {$clock eq ""} {
    puts $out "input\t$name\t-\tuntimed"
    continue
  }
  input_lines $out $port $clock [get_property [get_clocks $clock] period]
}
if {[dict size $asynchronous]} {
  error "LIBERTY_CHECK_ASYNC names no input: [dict keys $asynchronous]"
}

# clock-to-output delay of each output: arrival at the port with the clock edge at its port at time 0
foreach {port clock} $outputs {
  set name [get_full_name $port]
  if {$clock eq ""} {
    puts $out "output\t$name\t-\tuntimed"
    continue
  }
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $out "output\t$name\t$clock\t$side\t$transition\tnone"
        continue
      }
      set path [lindex $paths 0]
      set launch_clock [get_property $path startpoint_clock]
      if {$launch_clock eq "" || $launch_clock eq "NULL" || [get_name $launch_clock] ne $clock} {
        puts $out "output\t$name\t$clock\t$side\t$transition\tnone"
        continue
      }
      set end [lindex [get_property $path points] end]
      puts $out [format "output\t%s\t%s\t%s\t%s\t%.3f\t%s" $name $clock $side $transition \
        [get_property $end arrival] [get_full_name [get_property $path startpoint]]]
    }
  }
}
puts $out "end"
close $out
