# worst port slack of the top in one mode and corner, timed flat, on its
# routed netlist with the partition's views, or as its own Liberty cell
set context $::env(CONTEXT)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
switch $context {
  flat {
    read_verilog $::env(BANK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design himachal_fc
  }
  netlist {
    read_verilog $::env(TOP_NETLIST)
    link_design himachal_fc
  }
  liberty {
    read_verilog $::env(WRAPPER)
    link_design himachal_fc_chip
  }
  default {
    error "view context: no context $context"
  }
}
set_thread_count $::env(THREADS)

proc read_parasitics {context} {
  if {$context eq "liberty"} {
    return
  }
  read_spef $::env(TOP_SPEF)
  if {$context eq "flat"} {
    for {set bank 0} {$bank < 8} {incr bank} {
      read_spef -path u_bank$bank $::env(BANK_SPEF)
    }
  }
}

# reference arrivals of the netlist context, as clock {early late}
proc read_reference {file mode corner} {
  set reference {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    lassign [split $line \t] row_mode row_corner row_context clock pin early late
    if {$row_mode eq $mode && $row_corner eq $corner && $row_context eq "netlist"} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "view context: no arrival of the $clock reference in $file"
      }
      dict set reference $clock [list $early $late]
    }
  }
  close $source
  if {![dict size $reference]} {
    error "view context: no $mode $corner reference in $file"
  }
  return $reference
}

# With no register in sight, at_mean_arrival gives the clock alone, and a
# budget would count from the clock's edge at the block's pin. Each budget is
# moved by the arrival of the top's reference register, as its reference pin
# would move it: late for input -max and output -min, early for the others.
proc budget {command args} {
  set clock ""
  set sides {}
  set options {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-clock"} {
      set clock [lindex $args [incr i]]
    } elseif {$word eq "-reference_pin"} {
      error "view context: $command already has a reference pin"
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  lassign $values delay objects
  if {$clock eq "" || ![dict exists $::reference $clock]} {
    error "view context: no reference arrival for the $command on clock '$clock'"
  }
  lassign [dict get $::reference $clock] early late
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set shift [expr {$side eq "max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "max" ? -$early : -$late}]
    }
    ::view_context::$command {*}$options -clock $clock -$side [expr {$delay + $shift}] $objects
  }
}

if {$context eq "liberty"} {
  set reference [read_reference $::env(REFERENCE_IN) $mode $corner]
  namespace eval ::view_context {}
  foreach command {set_input_delay set_output_delay} {
    rename $command ::view_context::$command
    proc $command {args} "budget $command {*}\$args"
  }
}

# as sign-off reads them: parasitics, constraints, then the parasitics again,
# because a load that the constraints set after them is otherwise timed wrong
read_parasitics $context
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $context

# the reference register of each clock and its arrival
set rows {}
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    if {$context ne "liberty"} {
      error "view context: $clock has no reference register"
    }
    lassign [dict get $reference $clock] early late
    lappend rows [list $mode $corner $context $clock - $early $late -]
    continue
  }
  set pin [lindex $words $at+1]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "view context: no clock arrival at [get_full_name $pin]"
  }
  lappend rows [list $mode $corner $context $clock [get_full_name $pin] \
    [format %.2f $early] [format %.2f $late] [format %.2f [mean_clock_arrival $clock]]]
}
set target [open $::env(REFERENCE) w]
foreach row $rows {
  puts $target [join $row \t]
}
close $target

# port groups, as the constraints and budgets name them
set ring_scan_in [get_ports {scan_in[127]}]
set ring_scan_out [get_ports {scan_out[127]}]
set groups [list \
  lookup_inputs from [get_ports {lookup_valid lookup_key[*] lookup_action[*] lookup_learn lookup_tag[*]}] \
  core_outputs to [get_ports {lookup_ready result_*}] \
  ring_inputs from [get_ports ring_in_*] \
  ring_outputs to [get_ports ring_out_*] \
  rst_n from [get_ports rst_n] \
  ring_rst_n from [get_ports ring_rst_n] \
  scan_inputs from [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $ring_scan_in] \
  scan_outputs to [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $ring_scan_out] \
  ring_scan_input from $ring_scan_in \
  ring_scan_output to $ring_scan_out]

proc worst {side ports delay} {
  set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  set slacks {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "view context: a path $side [get_full_name [lindex $ports 0]] has no slack"
    }
    lappend slacks $slack
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set rows {}
foreach {group side ports} $groups {
  if {![llength $ports]} {
    error "view context: no ports in group $group"
  }
  foreach {check delay} {setup max hold min} {
    set slack [worst $side $ports $delay]
    lappend rows [list $group $mode $corner $check $context \
      [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]]

    # in the view, every port of a timed group must have a path of its own:
    # a port whose arcs were lost would not move the group's worst slack
    if {$context eq "liberty" && $slack ne "none"} {
      foreach port $ports {
        if {[worst $side $port $delay] eq "none"} {
          error "view context: [get_full_name $port] has no $check path in the view"
        }
      }
    }
  }
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set target [open $::env(REPORT) w]
foreach row $rows {
  puts $target [join $row \t]
  puts [format "%-17s %-5s %-2s %-5s %-7s %9s" {*}$row]
}
close $target
