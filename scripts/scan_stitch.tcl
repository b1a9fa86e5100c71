# the caller sets scan_chains (clock to chain numbers) and scan_report
#
# SDFH has only QN, so every stage inverts: the bit shifted in at scan_in
# reaches the flop at place k (from 1) inverted k - 1 times and scan_out
# inverted length times, which the test patterns must account for.

set block [ord::get_db_block]
set max_length 400
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# scan flops by clock
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master] && ![string match SDFL* $master]} {
    continue
  }
  set clock [get_full_name [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]]
  dict set clock_of [$inst getName] $clock
  if {[string match SDFH* $master]} {
    dict lappend flops $clock $inst
  }
}

# first stages of synchronizers: fed straight from a flop of another clock
set first_stages {}
foreach {clock insts} $flops {
  foreach inst $insts {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [[$driver getInst] getName]
      if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc pin_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop nearest a point, leaving out those named in skip
proc nearest {insts point skip} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan stitch: no flop left to end a chain on"
  }
  return $best
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan"]
    $iterm connect $net
  }
  return $net
}

# one vertical strip of flops a chain, west to east in chain order
set report [open $scan_report w]
puts $report "chain\tclock\tlength\tfirst\tlast"
dict for {clock chains} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flops on clock $clock"
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
    list $inst [lindex [location $inst] 0]
  }]]
  set total [llength $members]
  set count [llength $chains]
  if {$total > $count * $max_length} {
    error "scan stitch: $total flops on $clock do not fit $count chains of $max_length"
  }

  set start 0
  foreach chain $chains {
    set end [expr {($total * ([lsearch $chains $chain] + 1)) / $count}]
    set strip [lmap member [lrange $members $start [expr {$end - 1}]] {lindex $member 0}]
    set start $end

    # the head is the flop nearest the chain's scan_in pin and the tail the
    # flop nearest its scan_out pin, but never a synchronizer's first stage.
    # Between them the chain leaves the pin edge in the west half of the
    # strip and comes back in the east half.
    set input_pin [pin_center $block "scan_in\[$chain\]"]
    set output_pin [pin_center $block "scan_out\[$chain\]"]
    set head [nearest $strip $input_pin {}]
    set tail [nearest [lsearch -all -inline -not -exact $strip $head] $output_pin $first_stages]
    set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $strip $head] $tail]
    set north [expr {[lindex $output_pin 1] > $die_middle}]
    set half [expr {[llength $middle] / 2}]
    set away [lmap inst [lrange $middle 0 [expr {$half - 1}]] {
      list $inst [expr {$north ? -[lindex [location $inst] 1] : [lindex [location $inst] 1]}]
    }]
    set back [lmap inst [lrange $middle $half end] {
      list $inst [expr {$north ? -[lindex [location $inst] 1] : [lindex [location $inst] 1]}]
    }]
    set order [concat [list $head] \
      [lmap member [lsort -integer -index 1 $away] {lindex $member 0}] \
      [lmap member [lsort -integer -decreasing -index 1 $back] {lindex $member 0}] \
      [list $tail]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # the output port leaves its placeholder driver for the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      if {[llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
            }
          }
          odb::dbNet_destroy $old
        }
      }
    }
    $bterm connect $previous

    puts $report "$chain\t$clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
  }
}
close $report
puts "scan stitch: [llength [dict keys $scan_chains]] clocks, chains in $scan_report"
