# clock arrivals of both levels in flat timing at one corner: the top's
# registers against the partitions' registers, the partitions' insertion
# delay in place, the port registers' window, the reference register of the
# port budgets and the clock node that it shares with the port registers.
# Writes tab-separated figures; exits 1 where a window is missed and stops
# with an error where a figure cannot be read.
set corner $::env(CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design himachal_fc
set_thread_count $::env(THREADS)

read_spef $::env(TOP_SPEF)
for {set bank 0} {$bank < 8} {incr bank} {
  read_spef -path u_bank$bank $::env(BANK_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/himachal_fc_func.sdc
set_propagated_clock [all_clocks]
source scripts/clock_paths.tcl
set ::corner $corner

proc arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "flat clock: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc midway {pin} {
  lassign [arrivals $pin] early late
  return [expr {($early + $late) / 2.0}]
}


# rising-edge registers of clk, macros left out, split by level
set top_pins {}
set bank_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  if {[string match u_bank* [get_full_name $pin]]} {
    lappend bank_pins $pin
  } else {
    lappend top_pins $pin
  }
}
if {![llength $top_pins] || ![llength $bank_pins]} {
  error "flat clock: no registers on one level"
}

# a check of the check: PARTITION_OFFSET moves every partition register
set offset [expr {[info exists ::env(PARTITION_OFFSET)] ? $::env(PARTITION_OFFSET) : 0.0}]
set figures {}
set top_times [lmap pin $top_pins {midway $pin}]
set bank_times [lmap pin $bank_pins {expr {[midway $pin] + $offset}}]
lappend figures top_registers [llength $top_pins] top_mean_ps [mean_of $top_times] \
  top_min_ps [tcl::mathfunc::min {*}$top_times] top_max_ps [tcl::mathfunc::max {*}$top_times]
lappend figures partition_registers [llength $bank_pins] partition_mean_ps [mean_of $bank_times]
set gap [expr {[mean_of $top_times] - [mean_of $bank_times]}]
lappend figures gap_ps $gap

# each partition's insertion delay in place, from the first cell behind its
# clock pin, where the hierarchical pin itself has no timing
for {set bank 0} {$bank < 8} {incr bank} {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets u_bank$bank/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend entry $pin
    }
  }
  if {[llength $entry] != 1} {
    error "flat clock: u_bank$bank/clk has [llength $entry] leaf loads"
  }
  set times {}
  foreach pin $bank_pins {
    if {[string match u_bank$bank/* [get_full_name $pin]]} {
      lappend times [midway $pin]
    }
  }
  set pin_time [midway $entry]
  lappend figures u_bank${bank}_pin_ps $pin_time u_bank${bank}_insertion_ps [expr {[mean_of $times] - $pin_time}]
}

# registers on the paths of the core's data ports
set port_cells {}
foreach path [find_timing_paths -from [get_ports {lookup_* scan_in*}] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [get_ports {lookup_ready result_* scan_out*}] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set port_pins {}
foreach pin $top_pins {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  }
}
if {![llength $port_pins]} {
  error "flat clock: no port registers"
}
set port_times [lmap pin $port_pins {midway $pin}]
set port_mean [mean_of $port_times]
set farthest [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $port_mean)}}]]
lappend figures port_registers [llength $port_pins] port_mean_ps $port_mean port_farthest_ps $farthest

# the register that the port budgets count from, and the clock node that it
# shares with every port register
set reference [lindex [dict get [at_mean_arrival clk] -reference_pin] 0]
if {$reference eq ""} {
  error "flat clock: the port budgets name no reference register"
}
set shared [common_clock_node $reference $port_pins]
if {$shared eq ""} {
  set shared none
  lappend figures common_node_credit_ps 0.0
} else {
  lassign [arrivals [get_pins $shared]] early late
  lappend figures common_node_credit_ps [expr {$late - $early}]
}
puts "flat clock $corner: reference register [get_full_name $reference]"
puts "flat clock $corner: common node with every port register $shared"

# common-path credit on the worst paths at the ports and between the levels
proc path_credit {name delay args} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 1 {*}$args
  }
  if {![regexp {slack \((?:MET|VIOLATED)\)} $text] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "flat clock: no $name path"
  }
  set credit 0.0
  foreach line [split $text \n] {
    if {[string match "*clock reconvergence pessimism*" $line]} {
      set credit [lindex $line 0]
    }
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  puts [format "flat clock %s: %-22s slack %7.1f credit %5.1f ps  %s -> %s" $::corner $name $slack $credit $start $end]
  return [list ${name}_slack_ps $slack ${name}_credit_ps $credit]
}
set inputs [get_ports {lookup_valid lookup_key[*] lookup_action[*] lookup_learn lookup_tag[*]}]
set outputs [get_ports {lookup_ready result_*}]
set request [get_pins u_bank*/req_*]
set return [get_pins u_bank*/rsp_*]
foreach {name delay args} [list \
    input_setup max [list -from $inputs] input_hold min [list -from $inputs] \
    output_setup max [list -to $outputs] output_hold min [list -to $outputs] \
    request_setup max [list -through $request] request_hold min [list -through $request] \
    return_setup max [list -through $return] return_hold min [list -through $return]] {
  lappend figures {*}[path_credit $name $delay {*}$args]
}

# two registers traced, one on each level
foreach name $::env(TRACE) {
  set pin [get_pins $name]
  lassign [arrivals $pin] early late
  puts [format "flat clock %s: trace %s early %.1f late %.1f midway %.1f ps" $corner $name $early $late [midway $pin]]
}

set report [open $::env(REPORT) w]
foreach {name value} $figures {
  puts $report "$corner\t$name\t[format %.2f $value]"
  puts [format "%s %-24s %10.2f" $corner $name $value]
}
close $report

set missed 0
if {abs($gap) > $::env(BALANCE_WINDOW)} {
  puts [format "flat clock: MISS the top's registers are %.1f ps from the partitions', over %s ps" $gap $::env(BALANCE_WINDOW)]
  set missed 1
}
if {$farthest > $::env(PORT_WINDOW)} {
  puts [format "flat clock: MISS a port register lies %.1f ps from the mean, over %s ps" $farthest $::env(PORT_WINDOW)]
  set missed 1
}
if {$missed} {
  exit 1
}
puts "flat clock $corner: PASS"
