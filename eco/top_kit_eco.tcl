# Kit-update ECO on the routed top, on the updated kit

foreach var {ECO_VARS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_REPORTS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
    ECO_HOLD_GUARD ECO_BUFFER_CELL ECO_HOLD_CELL ECO_BUFFERS ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "ERROR: $var is not set"
    exit 1
  }
}
foreach var {ECO_VARS ECO_DB ECO_SPEF ECO_SDC} {
  if {![file readable $::env($var)]} {
    puts "ERROR: $var names $::env($var), which cannot be read"
    exit 1
  }
}
source $::env(ECO_VARS)
set here [file dirname [file normalize [info script]]]
source $here/kit_eco_procs.tcl
source $here/../flow/common/held_route.tcl
set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)
file mkdir $out $reports
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_guard $::env(ECO_HOLD_GUARD)
set started [clock seconds]
set times {}

# Updated kit, the kit-ECO slice's views and the frozen top

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
utl::info FLW 970 "kit eco: [$block getName] from $::env(ECO_DB), rules $::env(RCX_RULES)"

# Parasitics extracted from the frozen wires with the updated rules, one set
# for both corners as sign-off does
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# The flow's mode times scan_en into every SE pin at the core rate, which no
# sign-off mode does, so the top is repaired in func. Shift is timed by the
# stage before and after.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set causes {}
set before [figures]
set original [snapshot]
report_timing
lappend times "load and time" [expr {[clock seconds] - $started}]

# Banned cells
#
# An SLVT flip-flop gets its LVT twin, the flops' own Vt. XOR2xp5 and
# XNOR2xp5 take the x1 cell of the same Vt, which is wider and is placed and
# routed again below.
set since [clock seconds]
set banned_counts {}
dict for {family patterns} $kit_banned_families {
  dict set banned_counts $family 0
}
dict for {name state} $original {
  set cell [lindex $state 0]
  set family [banned_family $cell]
  if {$family eq ""} continue
  dict incr banned_counts $family
  if {$family eq "SLVT flip-flops"} {
    swap $name [vt_twin $cell L] banned
  } else {
    swap $name [string map {xp5_ x1_} $cell] banned
  }
}
utl::info FLW 971 "kit eco: banned instances swapped: $banned_counts"
set unbanned [figures]

# The level's own swaps on the new parasitics, such as the top's clock tap
# trim: the taps were balanced on the frozen kit's wires
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
}

# Slew and capacitance by swaps: the driver of each violating net goes to
# SLVT, which drives harder in the same footprint.
set electrical_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set moved 0
  dict for {driver load} [electrical_violators] {
    set name [get_full_name [get_cells -of_objects [get_pins $driver]]]
    set twin [vt_twin [get_property [get_cells $name] ref_name] SL]
    if {$twin eq "" || [matches $twin $::env(DONT_USE_CELLS)]} continue
    swap $name $twin slew
    incr moved
  }
  incr electrical_swaps $moved
  if {!$moved} break
}
utl::info FLW 972 "kit eco: $electrical_swaps drivers swapped to SLVT for slew and capacitance"

repair_setup

# Setup past the worst path, whose gates on the capture bus are all SLVT
# already: the gates of every endpoint still short at SS go to SLVT under the
# same hold guard, until a pass moves none.
set endpoint_swaps 0
for {set pass 0} {$pass < 20} {incr pass} {
  set text [with_output_to_variable report {
    report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::setup_margin -fields {} -digits 3
  }]
  set gates {}
  foreach line [split $report \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/(\S+) \((\S+)\)$} $line -> name pin cell]} {
      dict set gates $name [list $pin $cell]
    }
  }
  set moved 0
  dict for {name gate} $gates {
    lassign $gate pin cell
    if {[matches $cell {*DF* ICG* fakeram*}] || [string match *_SL $cell]} continue
    set twin [vt_twin $cell SL]
    if {$twin eq "" || [matches $twin $::env(DONT_USE_CELLS)]} continue
    if {[get_property [get_pins $name/$pin] slack_min] < $hold_guard} continue
    swap $name $twin setup
    incr moved
  }
  incr endpoint_swaps $moved
  if {!$moved} break
}
utl::info FLW 974 "kit eco: $endpoint_swaps gates of the other failing endpoints swapped to SLVT in $pass passes"

repair_hold
set swapped [figures]
report_timing
lappend times swaps [expr {[clock seconds] - $since}]

# Buffers where no swap mends
#
# An endpoint still short of hold at FF gets a hold cell at its pin, where
# setup can spare the cell's 20 ps at SS. A net still over its slew or
# capacitance limit gets a buffer that drives its violating loads (all loads
# where only the driver is over), placed halfway between the driver and their
# centre. ECO_BUFFERS caps the new cells in all, and 0 keeps the ECO to
# swaps. The buffers go in during the routing round below, once the
# incremental global router watches the nets.
set buffer_plan {}
set text [with_output_to_variable report {
  report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::hold_margin -format end -digits 1
}]
foreach line [split $report \n] {
  if {[llength $buffer_plan] / 3 >= $::env(ECO_BUFFERS)} break
  if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin slack_max] < $::setup_margin + 20} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  lappend buffer_plan hold [list $pin_name] \
    [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

set by_net {}
set text [with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -violators -digits 1
}]
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  if {[get_property $pin direction] eq "output"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set loads [list $pin]
  }
  foreach load $loads {
    dict set by_net [get_full_name $driver] [get_full_name $load] 1
  }
}
dict for {driver loads} $by_net {
  if {[llength $buffer_plan] / 3 >= $::env(ECO_BUFFERS)} break
  set from [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
  set x 0
  set y 0
  foreach load [dict keys $loads] {
    set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [dict size $loads]
  set x [expr {([$from xCenter] + $x / $count) / 2}]
  set y [expr {([$from yCenter] + $y / $count) / 2}]
  lappend buffer_plan slew [dict keys $loads] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Placement and routing round, only where a cell was added or changed its
# footprint. Every unchanged cell is locked while the new ones are legalized.
set since [clock seconds]
lassign [changes $original] moved_cells dirty_nets
set buffers {slew 0 hold 0}
set rerouted 0
set route_attempts 0
if {[llength $moved_cells] || [llength $buffer_plan]} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  # With ECO_ROUTE_ALL set, every signal net is routed again after the
  # legalization (see below), and no incremental global route is opened
  set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"}]
  if {!$route_all} {
    global_route -start_incremental
  }

  foreach {cause loads location} $buffer_plan {
    set index [dict incr buffers $cause]
    set cell [lindex [get_lib_cells */$::env([dict get {slew ECO_BUFFER_CELL hold ECO_HOLD_CELL} $cause])] 0]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
      -buffer_name eco_${cause}_$index -net_name eco_${cause}_net_$index
    if {[llength $driver] == 1} {
      dict set causes [get_full_name [get_cells -of_objects $driver]] $cause
    }
  }
  utl::info FLW 973 "kit eco: buffers added: $buffers"

  lassign [changes $original] moved_cells dirty_nets
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $moved_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  lassign [changes $original] moved_cells dirty_nets
  if {$route_all} {
    # Every signal net loses its wires and is routed again from a new global
    # route, as in the frozen top's routing ECO: the router then sees every
    # wire as its own, which a route among held nets does not
    foreach name $dirty_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        incr rerouted
      }
    }
    set routed {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      dict set routed [$net getName] 1
    }
    set_propagated_clock [all_clocks]
    global_route -congestion_iterations 10 -allow_congestion -resistance_aware
    foreach term [$block getITerms] {
      $term clearPrefAccessPoints
    }
    set route_attempts 1
    detailed_route -output_drc $reports/kit_eco_route_drc.rpt -verbose 1 -droute_end_iter 64
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
      write_db $out/5_route-failed.odb
      puts "ERROR: $violations routing violations are left, see $reports/kit_eco_route_drc.rpt"
      exit 1
    }
    utl::info FLW 974 "kit eco: [dict size $routed] nets routed again, $rerouted of them changed"
  } else {
    foreach name $dirty_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    global_route -end_incremental

    # The short nets of the cells that abut a new or resized one are routed
    # too, so that the router may move their metal at the new pins. Held, such
    # a via stood at a corner spacing from a new buffer's output in the slice's
    # ECO. Clock and wide nets stay held.
    set routed {}
    foreach name $dirty_nets {
      dict set routed $name 1
    }
    set near [expr {[$block getDbUnitsPerMicron] / 2}]
    foreach name $moved_cells {
      set box [[$block findInst $name] getBBox]
      set x1 [expr {[$box xMin] - $near}]
      set y1 [expr {[$box yMin] - $near}]
      set x2 [expr {[$box xMax] + $near}]
      set y2 [expr {[$box yMax] + $near}]
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x1 || [$other xMin] > $x2 || [$other yMax] < $y1 || [$other yMin] > $y2} continue
        if {[[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 4} continue
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set routed [$net getName] 1
        }
      }
    }

    set_propagated_clock [all_clocks]
    # One attempt in this session: the router keeps its first view of the
    # database, so another attempt needs a session of its own
    set route_attempts 1
    set violations [held_route::route $routed $reports/kit_eco_route_drc.rpt $::env(ECO_ROUTE_ITERATIONS)]
    if {$violations > 0} {
      write_db $out/5_route-failed.odb
      puts "ERROR: $violations routing violations are left, see $reports/kit_eco_route_drc.rpt"
      exit 1
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
lappend times "place and route" [expr {[clock seconds] - $since}]

# The database is written before any new extraction, which would drop the
# router's patches. It is renamed if the checks below fail.
write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc
if {[llength $moved_cells]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/kit_eco.spef
  read_spef -corner slow $reports/kit_eco.spef
  read_spef -corner fast $reports/kit_eco.spef
}

set after [figures]
report_timing

# Changed instances by kind and cause

set final [snapshot]
set kinds {added 0 removed 0 resized 0 moved 0}
set by_cause {}
foreach cause {banned slew setup hold} {
  dict set by_cause $cause 0
}
dict for {name state} $final {
  if {![dict exists $original $name]} {
    dict incr kinds added
    if {[regexp {^eco_(slew|hold)_} $name -> cause]} {
      dict incr by_cause $cause
    }
    continue
  }
  set old [dict get $original $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    dict incr kinds resized
  } elseif {[lrange $old 1 2] ne [lrange $state 1 2]} {
    dict incr kinds moved
  } else {
    continue
  }
  if {[dict exists $causes $name]} {
    dict incr by_cause [dict get $causes $name]
  }
}
dict for {name state} $original {
  if {![dict exists $final $name]} {
    dict incr kinds removed
  }
}

set errors {}
dict for {name state} $final {
  if {[dict exists $original $name] && [lrange [dict get $original $name] 1 2] ne [lrange $state 1 2]
      && $name ni $moved_cells} {
    lappend errors "cell $name moved"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend errors "net [$net getName] has no wire"
  }
}
foreach inst [$block getInsts] {
  if {[banned_family [[$inst getMaster] getName]] ne ""} {
    lappend errors "[$inst getName] is still [[$inst getMaster] getName]"
  }
}

# What the ECO leaves open is reported for sign-off to judge
set open {}
lassign $after setup_slack - - hold_slack - - - - slews capacitances
if {$setup_slack < 0 || $hold_slack < 0} {
  lappend open "setup $setup_slack ps at SS and hold $hold_slack ps at FF"
}
if {$slews + $capacitances > 0} {
  lappend open "$slews slew and $capacitances capacitance violations"
}

# Report

set channel [open $reports/kit_eco.rpt w]
puts $channel "kit eco: [$block getName], rules $::env(RCX_RULES)"
puts $channel "func, SS and FF, parasitics extracted with the updated rules"
puts $channel ""
puts $channel [format "%-36s %10s %10s %10s %10s" "" before unbanned swapped after]
set names {
  "setup worst slack at SS (ps)" "setup total negative slack (ps)" "setup violating endpoints"
  "hold worst slack at FF (ps)" "hold total negative slack (ps)" "hold violating endpoints"
  "hold worst slack at SS (ps)" "setup worst slack at FF (ps)"
  "max slew violations" "max capacitance violations"
}
foreach name $names value $before first $unbanned middle $swapped result $after {
  puts $channel [format "%-36s %10s %10s %10s %10s" $name $value $first $middle $result]
}
puts $channel ""
puts $channel "banned instances found"
dict for {family count} $banned_counts {
  puts $channel [format "  %-20s %6d" $family $count]
}
puts $channel "changed instances by kind"
dict for {kind count} $kinds {
  puts $channel [format "  %-20s %6d" $kind $count]
}
puts $channel "changed instances by cause"
dict for {cause count} $by_cause {
  puts $channel [format "  %-20s %6d" $cause $count]
}
puts $channel "nets whose wires were destroyed and routed again: $rerouted"
puts $channel "buffers added: $buffers, detailed route attempts: $route_attempts"
foreach {name seconds} $times {
  puts $channel [format "%-24s %6d s" $name $seconds]
}
puts $channel [format "%-24s %6d s" total [expr {[clock seconds] - $started}]]
foreach item $open {
  puts $channel "open: $item"
}
close $channel
puts [exec cat $reports/kit_eco.rpt]

if {[llength $errors]} {
  file rename -force $out/5_route.odb $out/5_route-failed.odb
  puts "ERROR: [llength $errors] findings, first [lindex $errors 0]"
  exit 1
}
