read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_sdc $::env(SDC)

set mode $::env(MODE)
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] [get_name $clock]
  }
}
set timed {}
foreach port [get_ports *] {
  dict set timed [get_full_name $port] $port
}

# signal ports of the routed block: its clocks, the ports held by case
# analysis in this mode, and the clock domain of every other one
set rows {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {![dict exists $timed $name]} {
    error "port_clocks: $name is in the database but not in the timing graph"
  }
  set port [dict get $timed $name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {[dict exists $sources $name]} {
    lappend rows [list $name $direction $mode clock [dict get $sources $name]]
  } elseif {$value in {0 1}} {
    lappend rows [list $name $direction $mode "held $value" -]
  } else {
    set clocks [lsort [lmap clock [get_property $port clock_domains] {get_name $clock}]]
    if {![llength $clocks]} {
      error "port_clocks: $name has no clock in mode $mode"
    }
    lappend rows [list $name $direction $mode timed [join $clocks ,]]
  }
}

set report [open $::env(REPORT) w]
puts $report [join {port direction mode state clock} \t]
foreach row $rows {
  puts $report [join $row \t]
}
close $report
puts "port_clocks: [llength $rows] ports in mode $mode"
