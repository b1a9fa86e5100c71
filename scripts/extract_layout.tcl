# parasitics of a routed layout from its DEF, by the open extractor that
# sign-off uses, for flat timing; the layout tool's own extraction reads the
# top's band 9 to 22 ps apart from it on the bank request paths
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# via resistance of the kit, which sign-off sets on the cut layers before
# it extracts and the technology LEF leaves out: without it the top's
# request paths read up to 35 ps earlier than sign-off
set source [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $source] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $source
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
