# Clock taps: placement helpers, arrivals and pad balancing
#
# A tap is a buffer (A to Y) or a clock gate (CLK to GCLK) whose name starts
# with the tap prefix or is in the tap list. Each tap can take a chain of pad
# buffers ahead of its input, named clkpad_<tap>_<n> with the tap's name in
# plain characters, which brings the mean arrival of the registers below it to
# a common target at every corner.

namespace eval pcu_clock {
  variable tap_prefix clktap_
  variable tap_list {}
  variable pad_cell BUFx6f_ASAP7_75t_L
  variable pad_wire 15.0
  variable trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  # Per tap and corner, ps added to the measured arrival before balancing; a
  # positive offset makes the tap's registers arrive that much earlier
  variable offsets {}
  variable legalize_command {detailed_placement}
}

proc pcu_clock::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc pcu_clock::place {inst x y} {
  set dbu [dbu]
  set die [[ord::get_db_block] getDieArea]
  set master [$inst getMaster]
  set x [expr {max([$die xMin], min([$die xMax] - [$master getWidth], round($x * $dbu) - [$master getWidth] / 2))}]
  set y [expr {max([$die yMin], min([$die yMax] - [$master getHeight], round($y * $dbu) - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer whose output drives a new net, named apart from the buffer since
# sign-off's netlist reader rejects a net and an instance of one name
proc pcu_clock::buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "pcu_clock: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  place $inst $x $y
  return $inst
}

proc pcu_clock::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pcu_clock::input_term {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc pcu_clock::output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
}

proc pcu_clock::centre {object} {
  set box [$object getBBox]
  set dbu [dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Register, macro and block clock pins below a net, through buffers and
# clock gates
proc pcu_clock::sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
        lappend found $term
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

# Rising clock arrival at a pin, mid of early and late, per corner in ps
proc pcu_clock::arrival {term} {
  set pin [sta::find_pin [$term getName]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend times $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  if {![dict size $times]} {
    error "pcu_clock: no propagated clk arrival at [$term getName]"
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

proc pcu_clock::mean_arrival {terms} {
  set sums {}
  foreach term $terms {
    dict for {corner time} [arrival $term] {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc pcu_clock::taps {} {
  variable tap_prefix
  variable tap_list
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${tap_prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  foreach name $tap_list {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "pcu_clock: no tap $name"
    }
    lappend found $inst
  }
  return $found
}

proc pcu_clock::pad_name {tap index} {
  return clkpad_[regsub -all {[^A-Za-z0-9_]+} $tap _]_$index
}

# Mean arrival below every tap, with the tap's offset added
proc pcu_clock::tap_arrivals {} {
  variable offsets
  set result {}
  # Arrivals are found with the first timing update
  worst_slack -max
  foreach inst [taps] {
    set name [$inst getName]
    set sinks [sinks [output_net $inst]]
    if {![llength $sinks]} continue
    set times [mean_arrival $sinks]
    if {[dict exists $offsets $name]} {
      set times [dict map {corner time} $times { expr {$time + [dict get $offsets $name $corner]} }]
    }
    dict set result $name $times
  }
  return $result
}

proc pcu_clock::pads {tap} {
  set found {}
  set block [ord::get_db_block]
  for {set index 1} {[set inst [$block findInst [pad_name $tap $index]]] ne "NULL"} {incr index} {
    lappend found $inst
  }
  return $found
}

# Replace the pad chain ahead of a tap by one of count buffers. The pads
# alternate a short wire apart, so that a chain has about the same mix of
# cell and wire delay as the branches it stands for.
proc pcu_clock::set_pads {tap count} {
  variable pad_cell
  variable pad_wire
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [input_term $inst]
  set pads [pads $tap]
  if {[llength $pads] == $count} return
  if {[llength $pads]} {
    set feed [[[lindex $pads 0] findITerm A] getNet]
  } else {
    set feed [$input getNet]
  }
  $input disconnect
  foreach pad $pads {
    set net [output_net $pad]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }

  lassign [centre $inst] x y
  set die_width [expr {[[$block getDieArea] xMax] / double([dbu])}]
  set direction [expr {$x + $pad_wire < $die_width - 5 ? 1 : -1}]
  set net $feed
  for {set index 1} {$index <= $count} {incr index} {
    set offset [expr {(($count - $index) % 2) * $direction * $pad_wire}]
    set net [output_net [buffer [pad_name $tap $index] $pad_cell $net [expr {$x + $offset}] $y]]
  }
  $input connect $net
}

proc pcu_clock::legalize {} {
  variable legalize_command
  uplevel #0 $legalize_command
  estimate_parasitics -placement
}

proc pcu_clock::targets {arrivals} {
  set target {}
  dict for {tap times} $arrivals {
    dict for {corner time} $times {
      if {![dict exists $target $corner] || $time > [dict get $target $corner]} {
        dict set target $corner $time
      }
    }
  }
  return $target
}

# Pad every tap to the latest one. Each round measures again, since pads and
# legalization move the arrivals, and the pad delay is learnt from the first
# round. The last pad of each chain is then sized for the rest.
proc pcu_clock::balance {{rounds 2}} {
  set_propagated_clock [all_clocks]
  set unit {slow 20.0 fast 14.0}
  set natural [tap_arrivals]
  set target [targets $natural]
  set arrivals $natural
  for {set round 0} {$round < $rounds} {incr round} {
    report $arrivals $target "round $round"
    if {$round > 0} {
      set learnt {}
      dict for {tap times} $arrivals {
        set count [llength [pads $tap]]
        if {$count < 2} continue
        dict for {corner time} $times {
          dict lappend learnt $corner [expr {($time - [dict get $natural $tap $corner]) / $count}]
        }
      }
      dict for {corner values} $learnt {
        dict set unit $corner [expr {max(1.0, [tcl::mathop::+ {*}$values] / [llength $values])}]
      }
    }
    dict for {tap times} $arrivals {
      set steps {}
      dict for {corner time} $times {
        lappend steps [expr {([dict get $target $corner] - $time) / [dict get $unit $corner]}]
      }
      set_pads $tap [expr {max(0, [llength [pads $tap]] + round([tcl::mathop::+ {*}$steps] / [llength $steps]))}]
    }
    legalize
    set arrivals [tap_arrivals]
  }
  report $arrivals $target "padded"
  trim $arrivals $target
  legalize
  set arrivals [tap_arrivals]
  report $arrivals $target "trimmed"
  return $target
}

# Try one pad less, as many and one more, each with every trim cell on its
# last pad, on all taps at once. Taps don't load each other, so each keeps
# the choice that leaves the smallest error at the worse corner. A clock gate
# with no pads keeps its own cell.
proc pcu_clock::trim {arrivals target} {
  variable trim_cells
  set block [ord::get_db_block]
  set counts [dict map {tap times} $arrivals { llength [pads $tap] }]
  set masters {}
  dict for {tap count} $counts {
    dict set masters $tap [[[$block findInst $tap] getMaster] getName]
  }
  set trials {}
  foreach change {-1 0 1} {
    dict for {tap count} $counts {
      [$block findInst $tap] swapMaster [[ord::get_db] findMaster [dict get $masters $tap]]
      set_pads $tap [expr {max(0, $count + $change)}]
    }
    foreach cell $trim_cells {
      set master [[ord::get_db] findMaster $cell]
      dict for {tap count} $counts {
        set last [last_buffer $tap]
        if {![is_gate $last]} {
          $last swapMaster $master
        }
      }
      estimate_parasitics -placement
      dict for {tap times} [tap_arrivals] {
        set worst 0.0
        dict for {corner time} $times {
          set worst [expr {max($worst, abs($time - [dict get $target $corner]))}]
        }
        set key [list [expr {max(0, [dict get $counts $tap] + $change)}] $cell]
        if {![dict exists $trials $tap] || $worst < [lindex [dict get $trials $tap] 1]} {
          dict set trials $tap [list $key $worst]
        }
      }
    }
  }
  dict for {tap trial} $trials {
    lassign [lindex $trial 0] count cell
    [$block findInst $tap] swapMaster [[ord::get_db] findMaster [dict get $masters $tap]]
    set_pads $tap $count
    set last [last_buffer $tap]
    if {![is_gate $last]} {
      $last swapMaster [[ord::get_db] findMaster $cell]
    }
  }
}

# The last pad of a tap's chain, or the tap itself
proc pcu_clock::last_buffer {tap} {
  set pads [pads $tap]
  return [expr {[llength $pads] ? [lindex $pads end] : [[ord::get_db_block] findInst $tap]}]
}

proc pcu_clock::report {arrivals target title} {
  set lines {}
  set worst {}
  dict for {tap times} $arrivals {
    set fields {}
    dict for {corner time} $times {
      set error [expr {$time - [dict get $target $corner]}]
      if {![dict exists $worst $corner] || abs($error) > abs([dict get $worst $corner])} {
        dict set worst $corner $error
      }
      lappend fields [format "%s %7.1f (%+5.1f)" $corner $time $error]
    }
    lappend lines [format "  %-40s pads %2d  %s" $tap [llength [pads $tap]] [join $fields "  "]]
  }
  set summary [join [dict values [dict map {corner error} $worst { format "%s %+.1f ps" $corner $error }]] ", "]
  utl::info FLW 943 "pcu_clock: $title, arrival against target, worst $summary\n[join $lines \n]"
}
