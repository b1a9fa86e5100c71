# insertion delay, skew and balance of the top's clocks at one corner, as
# tab-separated figures; stops with an error where a figure cannot be read,
# and exits 1 where a port register lies outside the window around the mean

# the partition's own register insertion delay at this corner
set partition_insertion {}
set source [open $::env(BANK_CLOCK)]
foreach line [split [read $source] \n] {
  lassign [split $line \t] corner name value
  if {$name eq "insertion_mean_ps"} {
    set partition_insertion $value
  }
}
close $source
if {![string is double -strict $partition_insertion]} {
  error "clock report: no insertion delay in $::env(BANK_CLOCK)"
}

source scripts/clock_session.tcl

proc spread {name times} {
  if {![llength $times]} {
    error "clock report: no pins for $name"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list ${name}_count [llength $times] ${name}_mean_ps $mean ${name}_min_ps [lindex $times 0] \
    ${name}_max_ps [lindex $times end] ${name}_skew_ps [expr {[lindex $times end] - [lindex $times 0]}]]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

set figures {}
set clk_pins [register_pins clk]
lappend figures {*}[spread clk [lmap pin $clk_pins {midway $pin}]]
lappend figures {*}[spread ring_clk [lmap pin [register_pins ring_clk] {midway $pin}]]

set partition_pins [lmap bank {0 1 2 3 4 5 6 7} {get_pins u_bank$bank/clk}]
lappend figures {*}[spread partition_pin [lmap pin $partition_pins {midway $pin}]]
lappend figures partition_insertion_ps $partition_insertion
set partition_registers [expr {[dict get $figures partition_pin_mean_ps] + $partition_insertion}]
lappend figures partition_registers_ps $partition_registers
lappend figures balance_ps [expr {[dict get $figures clk_mean_ps] - $partition_registers}]

# registers on the paths of the core's data ports, at the west and east ends
set inputs [get_ports {lookup_* scan_in*}]
set outputs [get_ports {lookup_ready result_* scan_out*}]
set clock_pin_names {}
foreach pin $clk_pins {
  dict set clock_pin_names [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_pins {}
set ends {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend ends [get_property $path startpoint]
}
foreach pin $ends {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pin_names $cell]} {
    dict set port_pins $cell [dict get $clock_pin_names $cell]
  }
}
set port_times [lmap pin [dict values $port_pins] {midway $pin}]
lappend figures {*}[spread port_registers $port_times]
set port_mean [dict get $figures port_registers_mean_ps]
set farthest 0.0
foreach time $port_times {
  set farthest [expr {max($farthest, abs($time - $port_mean))}]
}
lappend figures port_registers_farthest_ps $farthest

write_figures $figures 30

if {$farthest > $::env(PORT_WINDOW)} {
  puts [format "clock report: MISS a port register lies %.1f ps from the mean, over %s ps" \
    $farthest $::env(PORT_WINDOW)]
  exit 1
}
puts "clock report: PASS"
