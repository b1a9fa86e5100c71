# inputs come from the environment, set by tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count 8

# slow corner, macros last so that the cells set the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# no scan twin for DFFHQx4, and scan flops come in after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
write_netlist $out/synth.v
