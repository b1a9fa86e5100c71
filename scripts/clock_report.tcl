# insertion delay and skew of the register tree at one corner, as
# tab-separated figures; stops with an error where a figure cannot be read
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

# registers, and the SRAM clock pins behind their gates
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    lappend srams [midway $pin]
  } else {
    lappend registers [midway $pin]
  }
}
if {[llength $registers] == 0} {
  error "clock report: no register clock pins"
}

set registers [lsort -real $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set figures [list \
  registers [llength $registers] \
  insertion_mean_ps $mean \
  insertion_min_ps [lindex $registers 0] \
  insertion_max_ps [lindex $registers end] \
  skew_ps [expr {[lindex $registers end] - [lindex $registers 0]}]]
if {[llength $srams]} {
  set srams [lsort -real $srams]
  lappend figures sram_min_ps [lindex $srams 0] sram_max_ps [lindex $srams end]
}

set report [open $::env(REPORT) w]
foreach {name value} $figures {
  puts $report "$::env(CORNER)\t$name\t[format %.2f $value]"
  puts [format "%s %-18s %10.2f" $::env(CORNER) $name $value]
}
close $report
