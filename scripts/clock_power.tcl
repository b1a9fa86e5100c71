# power of both levels in flat timing at one corner, by group, with the
# clock network (clock buffers and clock nets) apart from the rest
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
report_power

# the top's own clock cells, whose output nets are the top's clock nets
set cells [get_cells -quiet {trunk_* clock_* clkbuf_* port_clock_delay*}]
with_output_to_variable text {
  report_power -instances $cells -digits 6
}
set total 0.0
set count 0
foreach line [split $text \n] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set total [expr {$total + [lindex $line 3]}]
    incr count
  }
}
if {$count != [llength $cells]} {
  error "clock power: $count of [llength $cells] clock cells read"
}
puts [format "clock power: the top's %d clock cells and their nets %.3f mW" $count [expr {$total * 1000.0}]]
