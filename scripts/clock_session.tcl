read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

proc midway {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# one tab-separated line a figure in REPORT, and a column of them in the log
proc write_figures {figures width} {
  set report [open $::env(REPORT) w]
  foreach {name value} $figures {
    puts $report "$::env(CORNER)\t$name\t[format %.2f $value]"
    puts [format "%s %-*s %10.2f" $::env(CORNER) $width $name $value]
  }
  close $report
}
