# Last fixes on the routed top after the swap ECO: new cells where no swap mends
#
# The route of every net in the routing ECO puts some long nets on the lower,
# more resistive layers, where the far pins of a 200 um net see up to 365 ps
# of slew behind an SLVT BUFx16f, and leaves a few hold misses whose data
# cells are RVT already or registers. Here, on the swap ECO's database and its
# extraction:
# * a net with a load over ECO_SLEW_TARGET ps at SS (a little below the
#   320 ps limit, since the repeaters' own nets are routed afresh) gets a
#   repeater (ECO_SLEW_CELL) that drives those loads, placed on the
#   net's own route at the point whose distances to the driver and to the
#   loads' centre are most nearly equal, away from the slices;
# * an endpoint short of ECO_HOLD_MARGIN at FF (or the corners of
#   ECO_HOLD_CORNERS) gets a hold cell
#   (ECO_HOLD_CELL) at its pin, where setup to it at SS has ECO_SETUP_GUARD
#   ps to spare.
# * where a level asks for it, a slice input with a slow edge and little setup
#   slack gets a repeater (ECO_BLOCK_*), and a buffer that stands far from
#   both its driver and its loads goes to its loads (ECO_MOVE_*), see below.
# The new cells are legalized with every other cell locked, and only the nets
# that changed are routed, with every other net held (held_route.tcl). Further
# attempts and the fresh-session routing check run in sessions of their own
# (eco.mk), since the router does not report corner spacing against held metal.

foreach var {ECO_VARS ECO_DB ECO_SDC ECO_SPEF ECO_OUT ECO_REPORT ECO_SLEW_CELL ECO_SLEW_TARGET
    ECO_HOLD_CELL ECO_HOLD_MARGIN ECO_SETUP_GUARD ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "ERROR: $var is not set"
    exit 1
  }
}
source $::env(ECO_VARS)
source [file join [file dirname [info script]] .. common held_route.tcl]
set out $::env(ECO_OUT)
file mkdir $out [file dirname $::env(ECO_REPORT)]

# Design and parasitics
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
remove_fillers
set dbu [$block getDbUnitsPerMicron]
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Where a stage names them, files that change this session's view after the
# constraints, such as the core inputs' budgets as flat timing counts them
# (flow/pcu_top/flat_inputs.tcl), one after another
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  foreach edits $::env(ECO_EDITS_TCL) {
    source $edits
  }
}

# Hold is judged at the corners in ECO_HOLD_CORNERS, FF alone unless a level
# asks for SS as well, where the larger clock skews can make hold worse
set hold_corners [expr {[info exists ::env(ECO_HOLD_CORNERS)] && $::env(ECO_HOLD_CORNERS) ne ""
  ? $::env(ECO_HOLD_CORNERS) : "fast"}]
set ::eco_hold_corner [expr {[llength $hold_corners] == 1 ? [list -corner $hold_corners] : {}}]

proc figures {} {
  return [list \
    [format %.1f [worst_slack -corner slow -max]] \
    [format %.1f [worst_slack {*}$::eco_hold_corner -min]] \
    [sta::max_slew_violation_count]]
}

proc pin_point {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set ::block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_block {point} {
  lassign $point x y
  foreach box $::block_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

# Slew: loads over the target, by net. The design-wide limit set here is
# tighter than the cells' own, so that every pin is held to it.
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set before [figures]
set text [with_output_to_variable report {
  report_check_types -max_slew -violators -digits 1
}]
set slow_loads {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  # A slice's input pin has no limit of its own, and the tighter design-wide
  # one set here would list it
  if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} continue
  if {[$term isOutputSignal]} {
    # The driver itself: every load of the net
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict set slow_loads [$net getName] [$load getInst] [$load getMTerm] 1
      }
    }
  } else {
    dict set slow_loads [$net getName] [$term getInst] [$term getMTerm] 1
  }
}

# Slice inputs: the slice's timing view gives each input one setup value,
# whatever the slew at its pin, so a slow edge there costs the slice's first
# cells more than the top's own timing sees (flat timing on the updated kit
# found up to 185 ps more behind about 1 ns of slew). Where ECO_BLOCK_SLEW is
# set, a slice input over it at SS whose setup slack in the top's view is
# under ECO_BLOCK_GUARD ps gets a repeater (ECO_BLOCK_CELL), placed as the
# slew repeaters are.
set block_loads {}
if {[info exists ::env(ECO_BLOCK_SLEW)] && $::env(ECO_BLOCK_SLEW) ne ""} {
  foreach var {ECO_BLOCK_GUARD ECO_BLOCK_CELL} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
      puts "ERROR: $var is not set"
      exit 1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[dict exists $slow_loads [$net getName]]} continue
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "ERROR: eco_fix: slice pin $name is not in the timing graph"
        exit 1
      }
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {$slew eq "" || $slack eq ""} {
        puts "ERROR: eco_fix: no slew or slack at $name"
        exit 1
      }
      # An unconstrained pin (scan ports in func) reads INF
      if {[string is double -strict $slack] && $slew > $::env(ECO_BLOCK_SLEW) && $slack < $::env(ECO_BLOCK_GUARD)} {
        dict set block_loads [$net getName] $inst [$term getMTerm] 1
        utl::info FLW 987 [format "eco_fix: slice input %s, slew %.1f ps, setup %.1f ps at SS, repeater on %s" \
          $name $slew $slack [$net getName]]
      }
    }
  }
}

# Setup, where ECO_SETUP_SPLIT names a repeater cell: each endpoint short of
# ECO_SETUP_MARGIN at SS gets a repeater on the net of its path with the most
# capacitance, a long wire in the routes seen here, driving every load of
# that net from the point of its route that halves the way
set setup_loads {}
if {[info exists ::env(ECO_SETUP_SPLIT)] && $::env(ECO_SETUP_SPLIT) ne ""} {
  set ::eco_setup_margin $::env(ECO_SETUP_MARGIN)
  set text [with_output_to_variable report {
    report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::eco_setup_margin -fields {cap fanout} -digits 3
  }]
  set widest ""
  set widest_cap 0
  foreach line [split $report \n] {
    if {[regexp {^Startpoint:} $line]} {
      set widest ""
      set widest_cap 0
    }
    if {[regexp {^\s+\d+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+) \(\S+\)$} $line -> cap pin_name]} {
      if {$cap > $widest_cap} {
        set widest $pin_name
        set widest_cap $cap
      }
    }
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack] && $widest ne ""} {
      set pin [get_pins -quiet $widest]
      set widest ""
      if {![llength $pin]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $slow_loads [$net getName]]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            dict set setup_loads [$net getName] [$load getInst] [$load getMTerm] 1
          }
        }
        utl::info FLW 986 "eco_fix: setup $slack ps at SS, repeater on [$net getName] ($widest_cap fF)"
      }
      set widest ""
    }
  }
}

set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set slew_added 0
set setup_added 0
set block_added 0
set groups [list slew $::env(ECO_SLEW_CELL) $slow_loads]
if {[dict size $setup_loads]} {
  lappend groups setup $::env(ECO_SETUP_SPLIT) $setup_loads
}
if {[dict size $block_loads]} {
  lappend groups block $::env(ECO_BLOCK_CELL) $block_loads
}
# Candidate points for a repeater: the ends of each shape of the net's route,
# and with ECO_ROUTE_SAMPLE (um) also points that far apart along each wire,
# so that a long straight wire can be cut near its middle and not only at an
# end (an earlier stage's capture-bus repeater stood at one end of such a
# wire, 180 um from its load)
set sample [expr {[info exists ::env(ECO_ROUTE_SAMPLE)] && $::env(ECO_ROUTE_SAMPLE) ne ""
  ? round($::env(ECO_ROUTE_SAMPLE) * $dbu) : 0}]
proc route_points {box} {
  set points [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]]
  set step $::sample
  if {$step > 0} {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$width > $height} {
      for {set u [$box xMin]} {$u < [$box xMax]} {incr u $step} {
        lappend points [list $u [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    } else {
      for {set v [$box yMin]} {$v < [$box yMax]} {incr v $step} {
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] $v]
      }
    }
  }
  return $points
}

foreach {cause cell_name group} $groups {
set repeater_cell [lindex [get_lib_cells */$cell_name] 0]
# A slice input gets a repeater of its own, since the slice pins of one net
# lie up to 190 um apart; the other causes drive every listed load of a net
set jobs {}
dict for {name loads} $group {
  if {$cause eq "block"} {
    dict for {inst terms} $loads {
      dict for {mterm -} $terms {
        lappend jobs $name [dict create $inst [dict create $mterm 1]]
      }
    }
  } else {
    lappend jobs $name $loads
  }
}
foreach {name loads} $jobs {
  set net [$block findNet $name]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
  }
  if {$driver eq "" || [$net getWire] eq "NULL"} {
    utl::warn FLW 981 "eco_fix: net $name has no driver or no wire, left as it is"
    continue
  }
  set pins {}
  set x 0
  set y 0
  dict for {inst terms} $loads {
    dict for {mterm -} $terms {
      set term [$inst findITerm [$mterm getName]]
      lassign [pin_point $term] u v
      incr x $u
      incr y $v
      lappend pins [sta::find_pin "[$inst getName]/[$mterm getName]"]
    }
  }
  set centre [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set source [pin_point $driver]
  # The point of the route, off the slices, that halves the way best
  set best ""
  set best_gap 0
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      foreach point [route_points $box] {
        if {[over_block $point]} continue
        set gap [expr {abs([distance $source $point] - [distance $point $centre])}]
        if {$best eq "" || $gap < $best_gap} {
          set best $point
          set best_gap $gap
        }
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 982 "eco_fix: net $name has no route point off the slices, left as it is"
    continue
  }
  set index [incr ${cause}_added]
  set location [list [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]]
  insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location $location \
    -buffer_name eco_fix_${cause}_$index -net_name eco_fix_${cause}_net_$index
  utl::info FLW 983 "eco_fix: $name, [llength $pins] loads, $cause repeater at\
    [format {%.1f %.1f} [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]] um"
}
}

# Hold: endpoints short at the corners of ECO_HOLD_CORNERS, one cell each
# where setup allows
set ::eco_margin $::env(ECO_HOLD_MARGIN)
set text [with_output_to_variable report {
  report_checks -path_delay min {*}$::eco_hold_corner -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::eco_margin -format end -digits 3
}]
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
set hold_added 0
set hold_skipped {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set ::eco_to $pin
  set setup_text [with_output_to_variable setup_report {
    report_checks -path_delay max -corner slow -to $::eco_to -fields {} -digits 3
  }]
  if {![regexp {([-0-9.]+)\s+slack} $setup_report -> setup] || $setup < $::env(ECO_SETUP_GUARD)} {
    lappend hold_skipped $name
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  lassign [pin_point $term] u v
  set index [incr hold_added]
  set location [list [expr {double($u) / $dbu}] [expr {double($v) / $dbu}]]
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location $location \
    -buffer_name eco_fix_hold_$index -net_name eco_fix_hold_net_$index
  utl::info FLW 984 "eco_fix: hold cell at $name (hold $slack ps, setup $setup ps at SS)"
}
if {[llength $hold_skipped]} {
  utl::warn FLW 985 "eco_fix: no hold cell where setup cannot spare it: $hold_skipped"
}

# Buffers that stand away from their loads: where ECO_MOVE_DETOUR is set, a
# buffer or inverter whose driver lies within ECO_MOVE_NEAR um of the centre
# of its loads while it stands more than ECO_MOVE_DETOUR um from that centre,
# on a path short of ECO_MOVE_GUARD ps at SS, goes to the centre, so that its
# signal no longer runs out to it and back (on the updated kit, the gather's
# load-enable buffers stood 47 um from the logic that they drive and that
# drives them)
set moved {}
if {[info exists ::env(ECO_MOVE_DETOUR)] && $::env(ECO_MOVE_DETOUR) ne ""} {
  foreach var {ECO_MOVE_NEAR ECO_MOVE_GUARD} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
      puts "ERROR: $var is not set"
      exit 1
    }
  }
  set detour [expr {round($::env(ECO_MOVE_DETOUR) * $dbu)}]
  set near [expr {round($::env(ECO_MOVE_NEAR) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue
    set input ""
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      } elseif {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$input eq "" || $output eq ""} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    if {[$in_net getSigType] eq "CLOCK" || [$out_net getSigType] eq "CLOCK"} continue
    if {[dict exists $slow_loads [$out_net getName]] || [dict exists $block_loads [$out_net getName]]
        || [dict exists $setup_loads [$out_net getName]]} continue
    set source ""
    foreach term [$in_net getITerms] {
      if {[$term isOutputSignal]} {
        set source [pin_point $term]
      }
    }
    if {$source eq ""} continue
    set x 0
    set y 0
    set count 0
    foreach term [$out_net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[[$term getInst] getMaster] isBlock]} {
        set count 0
        break
      }
      lassign [pin_point $term] u v
      incr x $u
      incr y $v
      incr count
    }
    if {$count == 0 || [llength [$out_net getBTerms]]} continue
    set centre [list [expr {$x / $count}] [expr {$y / $count}]]
    set here [pin_point $input]
    if {[distance $source $centre] >= $near || [distance $here $centre] <= $detour} continue
    set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::env(ECO_MOVE_GUARD)} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set from [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    $inst setLocation [expr {[lindex $centre 0] - $width / 2}] [expr {[lindex $centre 1] - $height / 2}]
    dict set moved [$inst getName] 1
    utl::info FLW 988 [format "eco_fix: %s moved from %.1f %.1f um to its %d loads at %.1f %.1f um (%.1f ps at SS)" \
      [$inst getName] {*}$from $count [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}] $slack]
  }
}

# New and moved cells are legalized around the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![dict exists $moved [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The new and moved cells' nets lose their wires, and those of the nets that
# they cut
set routed {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![dict exists $moved [$inst getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
  }
}
set channel [open $out/eco_route_nets.txt w]
foreach name [dict keys $routed] {
  puts $channel $name
}
close $channel

# With ECO_ROUTE_ALL = 1 every signal net loses its wires and is routed
# again, as in the routing ECO, instead of the changed nets among held ones
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"}]
if {$route_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

# With ECO_ROUTE_PLAIN = 1 the changed nets are routed by a plain detailed
# route in which every other net keeps its wires as ordinary routed metal: the
# router leaves routed nets alone in its first passes and sees their corners,
# which it does not on held (special) metal
set route_plain [expr {!$route_all && [info exists ::env(ECO_ROUTE_PLAIN)] && $::env(ECO_ROUTE_PLAIN) eq "1"}]

# Guides for every net; the held nets' guides are put aside in the route
source $::env(FASTROUTE_TCL)
if {$route_all} {
  global_route -congestion_iterations 10 -allow_congestion -resistance_aware
} else {
  global_route -allow_congestion
}

estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
foreach name [dict keys $routed] {
  est::estimate_parasitic_net [sta::find_net $name]
}
set after [figures]

set channel [open $::env(ECO_REPORT) w]
puts $channel "func, SS and FF, extraction for unchanged nets and placement estimates for the others"
puts $channel [format "%-34s %10s %10s" "" before after]
foreach name [list "setup worst slack at slow (ps)" "hold worst slack at $hold_corners (ps)" "slew violations"] \
    value $before result $after {
  puts $channel [format "%-34s %10s %10s" $name $value $result]
}
puts $channel "repeaters for slew $slew_added, repeaters for setup $setup_added, hold cells $hold_added, hold endpoints left for setup [llength $hold_skipped]"
puts $channel "repeaters at slice inputs $block_added, buffers moved to their loads [dict size $moved]"
puts $channel "nets routed [dict size $routed]"
close $channel
puts [exec cat $::env(ECO_REPORT)]

if {$route_all || $route_plain} {
  foreach term [$block getITerms] {
    $term clearPrefAccessPoints
  }
  detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
  set violations [detailed_route_num_drvs]
} else {
  set violations [held_route::route $routed $out/eco_route_drc.rpt $::env(ECO_ROUTE_ITERATIONS)]
}
write_sdc -no_timestamp $out/5_route.sdc
if {$violations > 0} {
  write_db $out/5_route_attempt.odb
  set channel [open $out/eco_route_mend.txt w]
  foreach name [held_route::marker_nets $out/eco_route_drc.rpt] {
    puts $channel $name
  }
  close $channel
  puts "eco_fix: $violations violations are left, their nets are routed again in the next attempt"
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/5_route.odb
