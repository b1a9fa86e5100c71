# one corner per session, with the routed partition's view of that corner:
# with several loaded, the fast view would get the slow clock-to-output
set corner $::env(CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count 8
read_db $::env(RESULTS_DIR)/final.odb

# timed without the port drivers, which write_timing_model would count into
# every arc; the derates stay in, as in the partition's views
set source [open constraints/himachal_fc_func.sdc]
set view_sdc $::env(RESULTS_DIR)/final/himachal_fc_$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^set_driving_cell} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final/himachal_fc_$corner.spef
read_spef $::env(RESULTS_DIR)/final/himachal_fc_$corner.spef

report_clock_latency
write_timing_model -library_name himachal_fc_$corner $::env(RESULTS_DIR)/final/himachal_fc_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/final/himachal_fc.lef
}
