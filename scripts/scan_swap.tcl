# every DFFHQN becomes the SDFH of its size and threshold. The cells differ in
# pin count, so each flop is rebuilt under its own name. Asynchronous flops
# (reset synchronizers) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  $flop rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $flop
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"
