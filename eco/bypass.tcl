source flow/common/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/himachal_fc_func.sdc
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/common/eco.tcl

set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# netlist queries
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: [$inst getName] is a [master_of $inst], where a $pattern was expected"
  }
}

# the net of the same value as a register's output, reached from its QN
# through an odd number of inverters and any buffers, nearest the register
proc true_output {register} {
  set frontier [list [list [pin_net $register QN] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      if {$inversions % 2} {
        return $net
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)x} [master_of $load]]} {
          continue
        }
        set step [string match INV* [master_of $load]]
        lappend next [list [pin_net $load Y] [expr {$inversions + $step}]]
      }
    }
    set frontier $next
  }
  error "eco: no inverted copy of [$register getName]/QN"
}

# does the fan-in of net reach the register, within depth cells
proc reaches {net register depth} {
  set source [driver $net]
  if {$source eq $register} {
    return 1
  }
  if {$depth == 0 || [string match SDF* [master_of $source]]} {
    return 0
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
      && [[$iterm getNet] getSigType] eq "SIGNAL" && [reaches [$iterm getNet] $register [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# the merged hit and learn registers, and the functional loads of their
# outputs; the scan input of the next register in the chain stays on QN
set hit_register [instance {u_merge.merged_hit$_DFF_P_}]
set learn_register [instance {u_merge.merged_learn$_DFF_P_}]
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "eco: net [$net getName] has no functional load"
  }
  return $loads
}
set hit_net [pin_net $hit_register QN]
set learn_net [pin_net $learn_register QN]
set hit_loads [functional_loads $hit_net]
set learn_loads [functional_loads $learn_net]

# CONTROL write enable, its complement and the core reset, from the load
# logic that bits 0 and 1 share: parity_invert loads
# (reset & ~enable & q) | (reset & data & enable)
set parity_register [instance {u_config.parity_invert$_SDFFE_PP0P_}]
set load_cell [driver [pin_net $parity_register D]]
expect_master $load_cell AO33x*
set reset_net [pin_net $load_cell A1]
if {[pin_net $load_cell B1] ne $reset_net} {
  error "eco: the CONTROL load cell [$load_cell getName] has no common reset input"
}
set data_bridge [instance {u_bridge_core.key\[1\]$_DFFE_PP_}]
set hold_enable ""
set write_enable ""
foreach group {A B} {
  set first [pin_net $load_cell ${group}2]
  set second [pin_net $load_cell ${group}3]
  if {[reaches $first $parity_register 4]} {
    set hold_enable $second
  } elseif {[reaches $second $parity_register 4]} {
    set hold_enable $first
  } elseif {[reaches $first $data_bridge 4]} {
    set write_enable $second
  } elseif {[reaches $second $data_bridge 4]} {
    set write_enable $first
  }
}
if {$hold_enable eq "" || $write_enable eq ""} {
  error "eco: the CONTROL load cell [$load_cell getName] is not (reset & ~enable & q) | (reset & data & enable)"
}
# the write enable is the CONTROL address select ANDed with the bridge's
# write strobe, which synthesis writes as (a | b) & select in an OA21 or as
# ~((a & b) | ~select) in an inverted AO21
set enable_source [driver $write_enable]
set select_n ""
if {[string match OA21x* [master_of $enable_source]]} {
  set select_net [pin_net $enable_source B]
} else {
  expect_master $enable_source INVx*
  set enable_core [driver [pin_net $enable_source A]]
  expect_master $enable_core AO21x*
  set select_n [pin_net $enable_core B]
  set select_inverter [driver $select_n]
  expect_master $select_inverter INVx*
  set select_net [pin_net $select_inverter A]
}

# CONTROL bit 2's write data: the bridge's key[2], at its true value
set write_data [true_output [instance {u_bridge_core.key\[2\]$_DFFE_PP_}]]

# CONTROL read select, inverted: the inverter of the address decode that
# the write enable also uses
foreach iterm [$select_net getITerms] {
  if {$select_n eq "" && [$iterm isInputSignal] && [string match INVx* [master_of [$iterm getInst]]]} {
    set select_n [pin_net [$iterm getInst] Y]
  }
}
if {$select_n eq ""} {
  error "eco: no inverted CONTROL select"
}

# read data bit 2, inverted, where it enters the response register's load.
# Synthesis writes that load in one of two forms:
# - an inverter ahead of D, behind a select cell in which the read data term
#   takes two pins of one group and reaches SEED_A bit 2; the term is the
#   register read alone (release 1.1);
# - an AO32 on D, (term & load) | (q & hold), whose term is a NAND2 of the
#   other commands' data and an AO32 (read_data_n & ...) | exec_read_n;
#   exec_read_n, on both pins of that AO32's second group, is low only while
#   a register read loads the response, and the gate then takes it too, so
#   that the other commands' loads keep their data.
set response [instance {u_bridge_core.bridge_response\[2\]$_DFFE_PP_}]
set response_load [driver [pin_net $response D]]
set seed_bit [instance {u_config.seed_a\[2\]$_SDFFE_PP1P_}]
set read_net ""
set exec_read_n ""
proc twin_pins {cell net} {
  set pins 0
  foreach other [$net getITerms] {
    if {[$other getInst] eq $cell} {
      incr pins
    }
  }
  return $pins
}
if {[string match INVx* [master_of $response_load]]} {
  set response_select [driver [pin_net $response_load A]]
  foreach iterm [$response_select getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[twin_pins $response_select $net] == 2 && [reaches $net $seed_bit 6]} {
      set read_net $net
    }
  }
} else {
  expect_master $response_load AO32x*
  if {[pin_net $response_load A2] ne [pin_net $response_load A3]} {
    error "eco: the response load [$response_load getName] has no common load enable on A2 and A3"
  }
  set response_term [driver [pin_net $response_load A1]]
  expect_master $response_term NAND2x*
  foreach pin {A B} {
    set net [pin_net $response_term $pin]
    if {[reaches $net $seed_bit 4]} {
      if {$read_net ne ""} {
        error "eco: both inputs of [$response_term getName] reach SEED_A bit 2"
      }
      set read_net $net
    }
  }
  if {$read_net ne ""} {
    set response_select [driver $read_net]
    expect_master $response_select AO32x*
    set exec_read_n [pin_net $response_select B1]
    if {[pin_net $response_select B2] ne $exec_read_n || [reaches $exec_read_n $seed_bit 6]} {
      error "eco: [$response_select getName] has no register read state term on B1 and B2"
    }
  }
}
if {$read_net eq ""} {
  error "eco: no read data term of bit 2 at [$response_load getName]"
}
set read_loads [functional_loads $read_net]

foreach {name net} [list "merged hit, inverted" $hit_net "merged learn, inverted" $learn_net \
  "core reset" $reset_net "CONTROL write enable" $write_enable "CONTROL hold enable" $hold_enable \
  "write data bit 2" $write_data "CONTROL read select, inverted" $select_n "read data bit 2, inverted" $read_net] {
  puts [format "eco: %-30s %s (%d pins)" $name [$net getName] [llength [$net getITerms]]]
}

# placement in the fill: the fillers under a new cell are removed and the
# cell takes their sites. The span nearest the target whose fillers cover the
# cell exactly is taken, so that no gap is left to fill again.
proc row_at {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return "NULL"
}

proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set window 40000
  set rows [dict create]
  foreach other [$::block getInsts] {
    set box [$other getBBox]
    if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || \
      [$box yMin] < $y - $window / 4 || [$box yMin] > $y + $window / 4} {
      continue
    }
    dict lappend rows [$box yMin] $other
  }
  set best ""
  set best_cost 1e18
  dict for {row_y members} $rows {
    set row [row_at $row_y]
    if {$row eq "NULL"} {
      continue
    }
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set count [llength $members]
    for {set first 0} {$first < $count} {incr first} {
      set start_inst [lindex $members $first]
      if {[lsearch $::fillers [master_of $start_inst]] < 0} {
        continue
      }
      set start [[$start_inst getBBox] xMin]
      set end $start
      set covered {}
      for {set index $first} {$index < $count && $end - $start < $width} {incr index} {
        set member [lindex $members $index]
        set box [$member getBBox]
        if {[lsearch $::fillers [master_of $member]] < 0 || [$box xMin] != $end} {
          break
        }
        lappend covered $member
        set end [$box xMax]
      }
      if {$end - $start != $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $start $covered]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no fill wide enough for [$inst getName] near ($x, $y)"
  }
  lassign $best row start covered
  set removed {}
  foreach filler $covered {
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $start [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "eco: %s (%s) at (%.3f, %.3f) %s in place of %s" [$inst getName] [master_of $inst] \
    [expr {$start / 1000.0}] [expr {[[$row getBBox] yMin] / 1000.0}] [$row getOrient] [join $removed " "]]
  return $removed
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  return $cell
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set rewired {}
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    lappend ::rewired [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}

set db [ord::get_db]

global_route -start_incremental

# the bypass register, stitched after merged_learn in its chain and clocked
# from merged_learn's leaf
set learn_next ""
foreach iterm [$learn_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set learn_next $iterm
  }
}
if {$learn_next eq ""} {
  error "eco: merged_learn is the end of its chain"
}
set register [new_cell SDFHx4_ASAP7_75t_R {u_config.bypass$_SDFFE_PP0P_}]
set bypass_n [new_net bypass_n]
set bypass [new_net bypass]
set bypass_next [new_net bypass_next]
connect $register CLK [pin_net $learn_register CLK]
connect $register SE [pin_net $learn_register SE]
connect $register SI $learn_net
connect $register D $bypass_next
connect $register QN $bypass_n
move_loads [list $learn_next] $bypass_n

# bypass <= reset & ((~enable & bypass) | (enable & data))
set inverter [new_cell INVx3_ASAP7_75t_R bypass_inverter]
connect $inverter A $bypass_n
connect $inverter Y $bypass
set loader [new_cell AO33x2_ASAP7_75t_R bypass_load]
connect $loader A1 $reset_net
connect $loader A2 $hold_enable
connect $loader A3 $bypass
connect $loader B1 $reset_net
connect $loader B2 $write_data
connect $loader B3 $write_enable
connect $loader Y $bypass_next

# the hit and the learn request, inverted, are forced high ahead of all their
# functional loads
set hit_gate [new_cell OR2x2_ASAP7_75t_R bypass_hit_gate]
set gated_hit_n [new_net gated_hit_n]
connect $hit_gate A $hit_net
connect $hit_gate B $bypass
move_loads $hit_loads $gated_hit_n
connect $hit_gate Y $gated_hit_n

set learn_gate [new_cell OR2x2_ASAP7_75t_R bypass_learn_gate]
set gated_learn_n [new_net gated_learn_n]
connect $learn_gate A $learn_net
connect $learn_gate B $bypass
move_loads $learn_loads $gated_learn_n
connect $learn_gate Y $gated_learn_n

# read data bit 2, inverted: cleared while CONTROL is read with the bit set
set read_data_n [new_net read_data_2_n]
if {$exec_read_n eq ""} {
  set read_gate [new_cell OA21x2_ASAP7_75t_R bypass_read_gate]
  connect $read_gate A1 $select_n
  connect $read_gate A2 $bypass_n
  connect $read_gate B $read_net
} else {
  set read_gate [new_cell OA31x2_ASAP7_75t_R bypass_read_gate]
  connect $read_gate A1 $select_n
  connect $read_gate A2 $bypass_n
  connect $read_gate A3 $exec_read_n
  connect $read_gate B1 $read_net
}
move_loads $read_loads $read_data_n
connect $read_gate Y $read_data_n

# places: each gate beside the loads it drives, then the register and its
# inverter between the hit and learn gates, and the load cell beside them.
# The bit reaches the gates a cycle after it is loaded, so its wires to the
# gates must be short; its write data and enable come a cycle earlier with
# ample slack.
set removed {}
set hit_targets {}
foreach iterm $hit_loads {
  lappend hit_targets [$iterm getInst]
}
lassign [mean_point [concat $hit_register $hit_targets]] x y
lappend removed {*}[place_in_fill $hit_gate $x $y]
set learn_targets {}
foreach iterm $learn_loads {
  lappend learn_targets [$iterm getInst]
}
lassign [mean_point [concat $learn_register $learn_targets]] x y
lappend removed {*}[place_in_fill $learn_gate $x $y]
lassign [mean_point [list $hit_gate $learn_gate]] x y
lappend removed {*}[place_in_fill $register $x $y]
lappend removed {*}[place_in_fill $inverter $x $y]
lappend removed {*}[place_in_fill $loader $x $y]
lassign [mean_point [list [driver $read_net] [[lindex $read_loads 0] getInst]]] x y
lappend removed {*}[place_in_fill $read_gate $x $y]
global_connect

# every net that gained or lost a pin is routed again; every other wire
# stays as it was
set touched [list $hit_net $learn_net $reset_net $hold_enable $write_enable $write_data $select_n $read_net \
  {*}[expr {$exec_read_n eq "" ? {} : [list $exec_read_n]}] \
  [pin_net $learn_register CLK] [pin_net $learn_register SE] $bypass_n $bypass $bypass_next \
  $gated_hit_n $gated_learn_n $read_data_n]
global_route -end_incremental

# the touched nets are routed by the top's ECO route; every net whose wires
# the router changes is found afterwards from the DEF
route

# the record of the edit, which the frozen check's exceptions follow
set record [open $::env(RESULTS_DIR)/eco_changes.tsv w]
puts $record "kind\tname\tdetail"
foreach cell [list $register $inverter $loader $hit_gate $learn_gate $read_gate] {
  puts $record "cell_added\t[$cell getName]\t[master_of $cell]"
}
foreach name $removed {
  puts $record "filler_removed\t$name\t"
}
foreach entry $rewired {
  lassign $entry name pin net
  puts $record "cell_rewired\t$name\t$pin to $net"
}
foreach net $touched {
  puts $record "net_routed\t[$net getName]\t[llength [$net getITerms]] pins"
}
close $record
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco.odb
