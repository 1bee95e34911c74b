# Own clock trunk of the top
#
# The top's registers sit in thin strips and channels, where the tree
# builder's H-tree left 400 ps of skew, so this script places the trunk.
# The registers of each strip are cut into groups along x, and each group gets
# a tap buffer whose net the tree builder buffers locally. Two spines run from
# the root buffer at the clk pin along the south strip, up the central channel
# and along the middle channel and north strip: one feeds the register taps
# through a delay chain, the other feeds one buffer beside each slice clock
# pin. After the local trees are built, each tap and slice buffer gets a chain
# of pad buffers that brings its arrival to a common target at both corners.
source [file join [file dirname [info script]] geometry.tcl]

namespace eval pcu_clock_tree {
  variable root_cell BUFx4_ASAP7_75t_L
  variable spine_cell BUFx12f_ASAP7_75t_L
  variable tap_cell BUFx8_ASAP7_75t_L
  variable pad_cell BUFx12f_ASAP7_75t_L
  variable spine_step 80.0
  variable group_size 64
  variable group_span 80.0
  # Pad buffers alternate this far apart along the strip, so that a pad chain
  # has about the same mix of cell and wire delay as the spine it stands for,
  # and keeps its balance from the slow corner to the fast one.
  variable pad_wire 80.0
  variable delay_stages 4
  variable delay_wire 125.0
  # Once routed and extracted, the register taps of the fourth route arrived
  # later against the slice taps than the estimates had balanced them: by
  # 118.5 ps at SS and 106.8 ps at FF against placement parasitics, and by
  # 111.3 and 100.2 ps against global routing. Most of it is its six-stage
  # delay chain, whose 125 um M5 wires took 36 to 54 ps each where the
  # estimates gave 26. Until extraction, the chain's wires are derated to
  # carry this lag, in proportion to the number of stages.
  variable routed_lag {placement {slow 118.5 fast 106.8} global_route {slow 111.3 fast 100.2}}
  variable routed_lag_stages 6
  # Last pad of each chain, or the tap when it has none, takes one of these
  # for the fine trim
  variable trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  # and the tap buffer one of these
  variable tap_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  # and the last pad a detour of one of these, in um
  variable detour_steps {0 10 20 30 40 50 60 70 80}
  variable insertion {}
  variable target {}
  variable keepouts {}
  variable detours {}
}

proc pcu_clock_tree::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc pcu_clock_tree::place {inst x y} {
  set dbu [dbu]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set master [$inst getMaster]
  set x [expr {max([$die xMin], min([$die xMax] - [$master getWidth], round($x * $dbu) - [$master getWidth] / 2))}]
  set y [expr {max([$die yMin], min([$die yMax] - [$master getHeight], round($y * $dbu) - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer whose output drives a new net of the same name
proc pcu_clock_tree::buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "pcu_clock_tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  place $inst $x $y
  return $inst
}

proc pcu_clock_tree::output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc pcu_clock_tree::centre {object} {
  set box [$object getBBox]
  set dbu [dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centre lines of the strips and of the central channel
proc pcu_clock_tree::lines {} {
  set lines {}
  foreach band {south middle north} {
    lassign [pcu_top::horizontal_band $band] x1 y1 x2 y2
    dict set lines $band [expr {($y1 + $y2) / 2.0}]
  }
  set port [[ord::get_db_block] findBTerm clk]
  lassign [centre $port] port_x
  set best {}
  for {set column 0} {$column < $pcu_top::columns - 1} {incr column} {
    lassign [pcu_top::vertical_band $column] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    if {$best eq "" || abs($x - $port_x) < abs($best - $port_x)} {
      set best $x
    }
  }
  dict set lines channel $best
  return $lines
}

proc pcu_clock_tree::nearest_band {lines y} {
  set best {}
  foreach band {south middle north} {
    set distance [expr {abs([dict get $lines $band] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $band $distance]
    }
  }
  return [lindex $best 0]
}

# Spine nodes from the channel outwards along one strip, a step apart, far
# enough to reach every tap
proc pcu_clock_tree::strip_spine {prefix hub_net band_y channel_x west_x east_x} {
  variable spine_cell
  variable spine_step
  set nodes [list [list $channel_x $band_y $hub_net]]
  foreach direction {-1 1} limit [list $west_x $east_x] {
    set net $hub_net
    set count [expr {int(ceil((abs($limit - $channel_x) - $spine_step / 2.0) / $spine_step))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$channel_x + $direction * $step * $spine_step}]
      set side [expr {$direction < 0 ? "w" : "e"}]
      set inst [buffer ${prefix}_${side}$step $spine_cell $net $x $band_y]
      set net [output_net $inst]
      lappend nodes [list $x $band_y $net]
    }
  }
  return $nodes
}

# Spine up the central channel from the south strip, with nodes exactly at the
# middle channel and the north strip
proc pcu_clock_tree::channel_spine {prefix hub_net lines} {
  variable spine_cell
  variable spine_step
  set x [dict get $lines channel]
  set net $hub_net
  set hubs [dict create south $hub_net]
  set y [dict get $lines south]
  set index 0
  foreach band {middle north} {
    set target [dict get $lines $band]
    set count [expr {max(1, int(ceil(($target - $y) / $spine_step)))}]
    set pitch [expr {($target - $y) / $count}]
    for {set step 1} {$step <= $count} {incr step} {
      set inst [buffer ${prefix}_v[incr index] $spine_cell $net $x [expr {$y + $step * $pitch}]]
      set net [output_net $inst]
    }
    dict set hubs $band $net
    set y $target
  }
  return $hubs
}

# The spine net nearest to a point in a strip
proc pcu_clock_tree::nearest_node {nodes x} {
  set best {}
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $node 2]]
    }
  }
  return [lindex $best 1]
}

# Whole spine for a set of taps, each {name x band}; returns each tap's feed
proc pcu_clock_tree::spine {prefix hub_net lines taps} {
  set hubs [channel_spine $prefix $hub_net $lines]
  set channel_x [dict get $lines channel]
  set feeds {}
  foreach band {south middle north} {
    set xs {}
    foreach tap $taps {
      if {[lindex $tap 2] eq $band} {
        lappend xs [lindex $tap 1]
      }
    }
    if {![llength $xs]} continue
    set nodes [strip_spine ${prefix}_[string index $band 0] [dict get $hubs $band] [dict get $lines $band] \
      $channel_x [tcl::mathfunc::min $channel_x {*}$xs] [tcl::mathfunc::max $channel_x {*}$xs]]
    foreach tap $taps {
      if {[lindex $tap 2] eq $band} {
        dict set feeds [lindex $tap 0] [nearest_node $nodes [lindex $tap 1]]
      }
    }
  }
  return $feeds
}

# Mean clock arrival at the slice's registers, per corner in ps, which the
# slice's views give beside each Liberty file
proc pcu_clock_tree::slice_insertion {} {
  set result {}
  foreach name $::env(CORNERS) {
    set files [expr {$name eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
    set file [file rootname [lsearch -inline -glob $files *pcu_slice*]].insertion
    if {![file readable $file]} {
      error "pcu_clock_tree: no slice insertion $file"
    }
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value]} {
      error "pcu_clock_tree: no insertion in $file"
    }
    dict set result $name $value
  }
  return $result
}

proc pcu_clock_tree::build {} {
  variable root_cell
  variable tap_cell
  variable pad_cell
  variable pad_wire
  variable group_size
  variable group_span
  variable delay_stages
  variable delay_wire
  set block [ord::get_db_block]
  set clock [$block findNet clk]
  set lines [lines]
  set channel_x [dict get $lines channel]

  # Sinks by kind and strip
  set registers {}
  set slices {}
  set gates {}
  foreach term [$clock getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    lassign [centre $term] x y
    set band [nearest_band $lines $y]
    if {[$master isBlock]} {
      lappend slices [list $term $x $band]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates [list $term $x $band]
    } else {
      dict lappend registers $band [list $term $x]
    }
  }

  # Register groups along each strip
  set groups {}
  dict for {band members} $registers {
    set group {}
    foreach member [lsort -real -index 1 $members] {
      if {[llength $group] && ([llength $group] >= $group_size \
          || [lindex $member 1] - [lindex $group 0 1] > $group_span)} {
        lappend groups [list $band $group]
        set group {}
      }
      lappend group $member
    }
    lappend groups [list $band $group]
  }

  # Root buffer at the pin
  set port [$block findBTerm clk]
  lassign [centre $port] port_x
  set root [buffer clktrunk_root $root_cell $clock $port_x [dict get $lines south]]

  # Delay chain ahead of the register spine, folded in the central channel
  set net [output_net $root]
  set south_y [dict get $lines south]
  for {set stage 1} {$stage <= $delay_stages} {incr stage} {
    set y [expr {$south_y + 10 + ($stage % 2) * $delay_wire}]
    set net [output_net [buffer clktrunk_delay_$stage $pad_cell $net $channel_x $y]]
  }

  # Register taps, the clock gates among them
  set taps {}
  set index 0
  foreach item $groups {
    lassign $item band members
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend taps [list clktap_[incr index] [expr {$sum / [llength $members]}] $band [lmap member $members {lindex $member 0}]]
  }
  foreach gate $gates {
    lassign $gate term x band
    lappend taps [list clktap_[incr index] $x $band [list $term]]
  }
  set feeds [spine clktrunk_reg $net $lines $taps]
  set tap_nets {}
  foreach tap $taps {
    lassign $tap name x band members
    set inst [buffer $name $tap_cell [dict get $feeds $name] $x [dict get $lines $band]]
    set tap_net [output_net $inst]
    foreach term $members {
      $term disconnect
      $term connect $tap_net
    }
    if {[string match ICG* [[[[lindex $members 0] getInst] getMaster] getName]]} {
      set gated [[[lindex $members 0] getInst] findITerm GCLK]
      lappend tap_nets [[$gated getNet] getName]
    } else {
      lappend tap_nets $name
    }
  }

  # Slice clock pins, each behind a buffer of its own
  set slice_taps {}
  foreach slice $slices {
    lassign $slice term x band
    set number [regsub -all {[^0-9]} [[$term getInst] getName] {}]
    lappend slice_taps [list clktap_slice_$number $x $band $term]
  }
  set feeds [spine clktrunk_slice [output_net $root] $lines $slice_taps]
  foreach tap $slice_taps {
    lassign $tap name x band term
    set inst [buffer $name $tap_cell [dict get $feeds $name] $x [dict get $lines $band]]
    $term disconnect
    $term connect [output_net $inst]
  }

  utl::info FLW 941 "pcu_clock_tree: [llength $taps] register taps, [llength $slice_taps] slice taps, $delay_stages delay stages"
  return $tap_nets
}

# Registers and slice pins below a net, through buffers and clock gates
proc pcu_clock_tree::sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      # A clock gate counts as sequential, but its registers are the sinks
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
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
proc pcu_clock_tree::arrival {term} {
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
    error "pcu_clock_tree: no propagated clk arrival at [$term getName]"
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

proc pcu_clock_tree::mean_arrival {terms} {
  set sums {}
  foreach term $terms {
    dict for {corner time} [arrival $term] {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Tap buffers with what they drive; slice taps give the pin's arrival plus
# the slice's own insertion delay
proc pcu_clock_tree::tap_arrivals {} {
  variable insertion
  set result {}
  # Arrivals are found with the first timing update
  worst_slack -max
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clktap_* $name]} continue
    set times [mean_arrival [sinks [output_net $inst]]]
    if {[string match clktap_slice_* $name]} {
      set times [dict map {corner time} $times { expr {$time + [dict get $insertion $corner]} }]
    }
    dict set result $name $times
  }
  return $result
}

proc pcu_clock_tree::pads {tap} {
  set found {}
  for {set index 1} {[set inst [[ord::get_db_block] findInst clkpad_${tap}_$index]] ne "NULL"} {incr index} {
    lappend found $inst
  }
  return $found
}

# Give a tap a chain of count pad buffers. The first pad stands at the tap,
# so that the spine net sees about the same load whatever the count, and the
# rest alternate a pad wire away and back. The last pad can go further out on
# a detour, which lengthens its wires on both sides for the fine trim.
proc pcu_clock_tree::set_pads {tap count} {
  variable pad_cell
  variable pad_wire
  variable detours
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set pads [pads $tap]
  if {[llength $pads] != $count} {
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
    set net $feed
    for {set index 1} {$index <= $count} {incr index} {
      set net [output_net [buffer clkpad_${tap}_$index $pad_cell $net 0 0]]
    }
    $input connect $net
  }

  lassign [centre $inst] x y
  set die_width [expr {[[$block getDieArea] xMax] / double([dbu])}]
  set direction [expr {$x + $pad_wire < $die_width - 10 ? 1 : -1}]
  set detour [expr {[dict exists $detours $tap] ? [dict get $detours $tap] : 0.0}]
  set index 0
  foreach pad [pads $tap] {
    set offset [expr {([incr index] - 1) % 2 * $direction * $pad_wire}]
    if {$index == $count} {
      set away [expr {$offset == 0 ? -$direction : $direction}]
      set offset [expr {$offset + $away * $detour}]
    }
    place $pad [expr {$x + $offset}] $y
    # A tap that legalization pushed into a vertical channel has slices on
    # both sides, and a pad placed over one would only move off it later, with
    # a longer wire than the trim measured.
    pcu_top::move_off_slices $pad [keepouts]
  }
}

proc pcu_clock_tree::keepouts {} {
  variable keepouts
  if {![llength $keepouts]} {
    set keepouts [pcu_top::slice_keepouts]
  }
  return $keepouts
}

proc pcu_clock_tree::legalize {} {
  pcu_top::clear_slices
  detailed_placement
  estimate_parasitics -placement
}

# Pad every tap to the latest register tap, and every slice tap to the same
# target less the slice's insertion. Each round measures again, since pads
# and legalization move the arrivals; the pad delay is learnt from the first
# round. A pad step is some 40 ps at the slow corner, so the chains are then
# trimmed for the rest.
proc pcu_clock_tree::balance {{rounds 2}} {
  variable insertion
  variable target
  set insertion [slice_insertion]
  set_propagated_clock [all_clocks]
  set unit {slow 45.0 fast 30.0}
  set natural [tap_arrivals]
  set target {}
  dict for {tap times} $natural {
    dict for {corner time} $times {
      if {![dict exists $target $corner] || $time > [dict get $target $corner]} {
        dict set target $corner $time
      }
    }
  }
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
        dict set unit $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
  report [tap_arrivals] $target "trimmed"
}

# Each tap's error at the worse corner, measured with all taps as they stand
proc pcu_clock_tree::errors {target} {
  estimate_parasitics -placement
  return [dict map {tap times} [tap_arrivals] {
    set worst 0.0
    dict for {corner time} $times {
      set worst [expr {max($worst, abs($time - [dict get $target $corner]))}]
    }
    set worst
  }]
}

# Trim in passes on all taps at once: one pad less, as many and one more,
# each with every detour of the last pad; every tap cell; every trim cell on
# the last pad with every detour; every tap cell again. Taps don't load each
# other, so each keeps the choice that leaves the smallest error at the
# worse corner.
proc pcu_clock_tree::trim {arrivals target} {
  variable trim_cells
  variable tap_cell
  variable pad_cell
  variable detour_steps
  variable detours
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Pad count and detour
  set counts [dict map {tap times} $arrivals { llength [pads $tap] }]
  dict for {tap count} $counts {
    [$block findInst $tap] swapMaster [$db findMaster $tap_cell]
    if {$count} {
      last_buffer $tap swapMaster [$db findMaster $pad_cell]
    }
  }
  set best {}
  foreach change {-1 0 1} {
    foreach detour $detour_steps {
      dict for {tap count} $counts {
        dict set detours $tap $detour
        set_pads $tap [expr {max(0, $count + $change)}]
      }
      dict for {tap error} [errors $target] {
        if {![dict exists $best $tap] || $error < [lindex [dict get $best $tap] 1]} {
          dict set best $tap [list [list [expr {max(0, [dict get $counts $tap] + $change)}] $detour] $error]
        }
      }
    }
  }
  dict for {tap choice} $best {
    lassign [lindex $choice 0] count detour
    dict set detours $tap $detour
    set_pads $tap $count
  }

  size_taps $counts $target

  # Cell and detour of the last pad together. Cell delay scales more from
  # the fast corner to the slow one than wire delay does, so the pair sets
  # both corners. A tap without pads is its own last buffer.
  set best {}
  foreach cell $trim_cells {
    foreach detour $detour_steps {
      dict for {tap count} $counts {
        dict set detours $tap $detour
        set_pads $tap [llength [pads $tap]]
        last_buffer $tap swapMaster [$db findMaster $cell]
      }
      dict for {tap error} [errors $target] {
        if {![dict exists $best $tap] || $error < [lindex [dict get $best $tap] 1]} {
          dict set best $tap [list [list $cell $detour] $error]
        }
      }
    }
  }
  dict for {tap choice} $best {
    lassign [lindex $choice 0] cell detour
    dict set detours $tap $detour
    set_pads $tap [llength [pads $tap]]
    last_buffer $tap swapMaster [$db findMaster $cell]
  }
  size_taps $counts $target
}

# Give each tap the tap cell that leaves the smallest error
proc pcu_clock_tree::size_taps {counts target} {
  variable tap_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set best {}
  foreach cell $tap_cells {
    dict for {tap count} $counts {
      [$block findInst $tap] swapMaster [$db findMaster $cell]
    }
    dict for {tap error} [errors $target] {
      if {![dict exists $best $tap] || $error < [lindex [dict get $best $tap] 1]} {
        dict set best $tap [list $cell $error]
      }
    }
  }
  dict for {tap choice} $best {
    [$block findInst $tap] swapMaster [$db findMaster [lindex $choice 0]]
  }
}

# Trim again once the repair buffers are in and legal, since legalization
# moves pads and taps to make room for them
proc pcu_clock_tree::retrim {} {
  variable target
  estimate_parasitics -placement
  set arrivals [tap_arrivals]
  report $arrivals $target "after repair"
  # A tap without pads can only be made later, so a late one moves the target
  dict for {tap times} $arrivals {
    if {[llength [pads $tap]]} continue
    dict for {corner time} $times {
      dict set target $corner [expr {max([dict get $target $corner], $time)}]
    }
  }
  trim $arrivals $target
  legalize
  report [tap_arrivals] $target "final"
}

# The last pad of a tap's chain, or the tap itself
proc pcu_clock_tree::last_buffer {tap args} {
  set pads [pads $tap]
  set inst [expr {[llength $pads] ? [lindex $pads end] : [[ord::get_db_block] findInst $tap]}]
  if {[llength $args]} {
    $inst {*}$args
  }
  return $inst
}

proc pcu_clock_tree::report {arrivals target title} {
  set lines {}
  dict for {tap times} $arrivals {
    set fields {}
    dict for {corner time} $times {
      lappend fields [format "%s %7.1f (%+5.1f)" $corner $time [expr {$time - [dict get $target $corner]}]]
    }
    lappend lines [format "  %-18s pads %2d  %s" $tap [llength [pads $tap]] [join $fields "  "]]
  }
  utl::info FLW 942 "pcu_clock_tree: $title, arrival against target\n[join $lines \n]"
}

# Wires of the delay chain ahead of the register spine
proc pcu_clock_tree::chain_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktrunk_delay_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return [sta::get_nets [lmap net $nets { $net getName }]]
}

# Derate the delay chain's wires so that the register taps move by the
# routed lag of the given parasitics, found from the taps' response to a
# trial derate. The SDC's own net derate is kept in the factor.
proc pcu_clock_tree::apply_routed_lag {parasitics} {
  variable routed_lag
  variable routed_lag_stages
  variable insertion
  if {![llength $insertion]} {
    set insertion [slice_insertion]
  }
  set nets [chain_nets]
  set base {early 0.95 late 1.05}
  set means {}
  foreach trial {1.0 2.0} {
    dict for {side derate} $base {
      set_timing_derate -clock -net_delay -$side [expr {$derate * $trial}] $nets
    }
    set sums {}
    dict for {tap times} [tap_arrivals] {
      if {[string match clktap_slice_* $tap]} continue
      dict for {corner time} $times {
        dict lappend sums $corner $time
      }
    }
    dict set means $trial [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  }
  set factors {}
  dict for {corner lag} [dict get $routed_lag $parasitics] {
    set lag [expr {$lag * [llength $nets] / double($routed_lag_stages)}]
    set step [expr {[dict get $means 2.0 $corner] - [dict get $means 1.0 $corner]}]
    lappend factors [expr {1.0 + $lag / $step}]
  }
  set factor [expr {[tcl::mathop::+ {*}$factors] / [llength $factors]}]
  dict for {side derate} $base {
    set_timing_derate -clock -net_delay -$side [expr {$derate * $factor}] $nets
  }
  utl::info FLW 944 "pcu_clock_tree: delay chain wires derated by [format %.2f $factor] for the routed lag\
    ([join [lmap value $factors {format %.2f $value}] " and "] at the two corners)"
}

proc pcu_clock_tree::clear_routed_lag {} {
  set nets [chain_nets]
  set_timing_derate -clock -net_delay -early 0.95 $nets
  set_timing_derate -clock -net_delay -late 1.05 $nets
}
