# clock arrivals midway between early and late, as the port budgets count
# them, and the clock path of a register back to its port

proc mean_of {values} {
  if {![llength $values]} {
    error "clock: nothing to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# early and late arrival of the rising clock at a pin, at one corner
proc clock_arrivals {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

proc midway_arrival {pin corner} {
  lassign [clock_arrivals $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# the top's net that reaches a partition's clock pin, where flat timing
# reads the hierarchy: the trunk nets are searched for the pin
proc outer_net {boundary} {
  set name [get_full_name $boundary]
  foreach net [get_nets -quiet trunk_*] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_full_name $pin] eq $name} {
        return $net
      }
    }
  }
  error "clock: no trunk net reaches $name"
}

# leaf driver pins from a register's clock pin back to the clock port
proc clock_path {pin} {
  set path {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return $path
    }
    set drivers {}
    set boundary [get_pins -quiet [get_full_name $net]]
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate is_hierarchical]} {
        set boundary $candidate
      } elseif {[get_property $candidate direction] eq "output"} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] == 1} {
      set driver [lindex $drivers 0]
      lappend path [get_full_name $driver]
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        error "clock: [get_full_name $driver] is not a buffer"
      }
      set net [get_nets -of_objects $inputs]
    } elseif {![llength $drivers] && $boundary ne ""} {
      set net [outer_net $boundary]
    } else {
      error "clock: no single driver on [get_full_name $net]"
    }
  }
  error "clock: no port behind [get_full_name $pin]"
}

# the last driver that the reference register shares with every one of the
# given registers, or none
proc common_clock_node {reference pins} {
  set reference_path [lreverse [clock_path $reference]]
  set shared [llength $reference_path]
  foreach pin $pins {
    set index 0
    foreach a $reference_path b [lreverse [clock_path $pin]] {
      if {$a ne $b} {
        break
      }
      incr index
    }
    set shared [expr {min($shared, $index)}]
  }
  if {!$shared} {
    return ""
  }
  return [lindex $reference_path [expr {$shared - 1}]]
}
