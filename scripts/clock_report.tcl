# insertion delay and skew of the register tree at one corner, as
# tab-separated figures; stops with an error where a figure cannot be read
source scripts/clock_session.tcl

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

write_figures $figures 18
