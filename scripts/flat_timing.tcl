# flat timing of both levels in one mode at one corner: the top's final
# netlist linked with the partition's, every partition copy annotated with
# its own extracted parasitics. Writes the worst slacks and, for each bank,
# the request and return paths as tab-separated rows, and stops with an
# error where a figure cannot be read.
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design himachal_fc
set_thread_count $::env(THREADS)

# cells whose own worst paths are reported, looked up before the parasitics
# are read so that a wrong name stops the run at once
set path_cells {}
if {[info exists ::env(CELLS)]} {
  if {![llength $::env(CELLS)]} {
    error "flat timing: CELLS names no cell"
  }
  foreach name $::env(CELLS) {
    if {[llength [get_cells -quiet $name]] != 1} {
      error "flat timing: no cell $name"
    }
    lappend path_cells $name
  }
}

read_spef $::env(TOP_SPEF)
for {set bank 0} {$bank < 8} {incr bank} {
  read_spef -path u_bank$bank $::env(BANK_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/himachal_fc_$mode.sdc
set_propagated_clock [all_clocks]

proc slack_of {paths what} {
  if {![llength $paths]} {
    error "flat timing: no path for $what"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "flat timing: no slack for $what"
  }
  return $slack
}

set rows {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  lappend rows [list all $check [slack_of $paths "$check of the whole design"]]
}

# request paths end at the partition's input registers, return paths start
# at its output registers; both are found through the partition's pins
for {set bank 0} {$bank < 8} {incr bank} {
  foreach {path pattern} {request req_* return rsp_*} {
    set pins [get_pins u_bank$bank/$pattern]
    if {![llength $pins]} {
      error "flat timing: u_bank$bank has no pins $pattern"
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend rows [list u_bank$bank ${path}_$check [slack_of $paths "$path $check of u_bank$bank"]]
    }
  }
}

# a register's paths from its clock pin and to its data pin, any other
# cell's paths through its outputs
foreach name $path_cells {
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin]} {
    set groups [list launch [list -from $clock_pin] capture [list -to [get_pins $name/D]]]
  } else {
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set groups [list through [list -through $outputs]]
  }
  foreach {path selection} $groups {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend rows [list $name ${path}_$check [slack_of $paths "$path $check of $name"]]
      set worst [lindex $paths 0]
      puts [format "flat timing: %s %s %s from %s to %s" $name $path $check \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max

set report [open $::env(REPORT) w]
foreach row $rows {
  lassign $row where figure slack
  puts $report [join [list $mode $corner $where $figure [format %.2f $slack]] \t]
  puts [format "%-6s %-3s %-8s %-15s %9.2f" $mode $corner $where $figure $slack]
}
close $report
