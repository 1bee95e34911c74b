# Routing ECO on the routed top: slew, setup and hold repair with new cells
#
# Repair works on the flow's extracted parasitics, new and changed nets get
# theirs from the placement estimate, and unchanged cells stay where they are.
# Every signal net is then routed again from a new global route: a route of
# the changed nets alone, with the others held as fixed metal, left corner
# spacings that the router does not report against held metal (records in
# runs/). A route that ends with violations is routed again in sessions of
# their own, and the result is checked in a fresh session (eco.mk).

foreach var {ECO_VARS ECO_DB ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_OUT ECO_REPORT
    ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_CELL ECO_RESET_HOLD
    ECO_BUS_PORTS ECO_BUS_CELL ECO_BUS_STEP ECO_ROUTE_ITERATIONS} {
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

source $::env(SET_RC_TCL)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc figures {} {
  return [list \
    [format %.1f [worst_slack -corner slow -max]] \
    [format %.1f [total_negative_slack -corner slow -max]] \
    [format %.1f [worst_slack -corner fast -min]] \
    [format %.1f [total_negative_slack -corner fast -min]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc snapshot {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  return $states
}

set before [figures]
set original [snapshot]

# Drivers near the slew limit on the extraction
#
# The flow's repair sized drivers on placement estimates, and the extraction
# of the fifth route left two of them over the 320 ps limit at SS and some
# forty within 40 ps of it, most of them broadcast buffers that reach two
# slices some 190 um apart (a BUFx2 on 60 fF of wire). Each buffer or inverter
# whose extracted slew at SS exceeds ECO_SLEW_UPSIZE ps takes the drive
# strength two steps up in its family, in the same Vt.
set upsized 0
if {[info exists ::env(ECO_SLEW_UPSIZE)] && $::env(ECO_SLEW_UPSIZE) ne ""} {
  set ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set resizes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> size family vt]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set slew [get_property [get_pins "[$inst getName]/Y"] slew_max]
    if {$slew <= $::env(ECO_SLEW_UPSIZE)} continue
    set ladder [dict get $ladders $family]
    set step [lsearch -exact $ladder $size]
    if {$step < 0} continue
    set twin ""
    foreach next [lrange $ladder [expr {$step + 1}] [expr {$step + 2}]] {
      set name ${next}_ASAP7_75t_$vt
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && [llength [get_lib_cells -quiet */$name]]} {
        set twin $name
      }
    }
    if {$twin ne ""} {
      lappend resizes [$inst getName] $twin $slew
    }
  }
  foreach {name twin slew} $resizes {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    utl::info FLW 956 "eco_route: [format %.1f $slew] ps at $name/Y, now $twin"
    incr upsized
  }
}

# Capture bus port nets
#
# Placement repair left the repeaters of the capture bus's port nets in the
# west and east edge strips, up to 150 um off the straight line along the
# middle channel, and their wires took up to 80 ps each. The repeaters between
# each port buffer and the capture stage's own cell (the register's D pin, or
# the inverter behind its output) go, and a new chain is placed along the
# channel, one buffer every ECO_BUS_STEP um.
proc single_load {net {ports 0}} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > $ports} {
    return ""
  }
  return [lindex $loads 0]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc pin_location {term} {
  set box [$term getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# Repeaters of one port net, with the pins at either end of the run: the port
# buffer's output and the stage's input for an input, the stage's output and
# the port buffer's input for an output
proc bus_run {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set repeaters {}
  if {[$bterm getIoType] eq "INPUT"} {
    set port_load [single_load $net 1]
    if {$port_load eq ""} {
      return ""
    }
    set port_buffer [$port_load getInst]
    set from [$port_buffer findITerm Y]
    set net [$from getNet]
    while {1} {
      set load [single_load $net]
      if {$load eq ""} {
        return ""
      }
      if {![is_repeater [$load getInst]]} break
      lappend repeaters [[$load getInst] getName]
      set net [[[$load getInst] findITerm Y] getNet]
    }
    return [list $repeaters $from $load]
  }
  set port_driver [net_driver $net]
  if {$port_driver eq ""} {
    return ""
  }
  set port_buffer [$port_driver getInst]
  set to [$port_buffer findITerm A]
  set net [$to getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [single_load $net] eq ""} {
      return ""
    }
    if {![is_repeater [$driver getInst]]} break
    lappend repeaters [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $repeaters $driver $to]
}

# The band between the two rows of slices
set channel_low 0
set channel_high [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle [expr {$channel_high / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$high <= $middle} {
    set channel_low [expr {max($channel_low, $high)}]
  } elseif {$low >= $middle} {
    set channel_high [expr {min($channel_high, $low)}]
  }
}
set channel_low [expr {$channel_low + 0.5}]
set channel_high [expr {$channel_high - 0.5}]
utl::info FLW 953 "eco_route: middle channel from y $channel_low to $channel_high um"

set bus_removed 0
set bus_skipped {}
set bus_runs {}
set bus_ports {}
foreach port [get_ports $::env(ECO_BUS_PORTS)] {
  lappend bus_ports [get_full_name $port]
}
foreach port [lsort -dictionary $bus_ports] {
  set run [bus_run $port]
  if {$run eq ""} {
    lappend bus_skipped $port
    continue
  }
  lassign $run repeaters from to
  lappend bus_runs $from $to
  if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
    incr bus_removed [llength $repeaters]
  }
}

set bus_cell [lindex [get_lib_cells */$::env(ECO_BUS_CELL)] 0]
set bus_added 0
foreach {from to} $bus_runs {
  lassign [pin_location $from] x1 y1
  lassign [pin_location $to] x2 y2
  set stages [expr {int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $::env(ECO_BUS_STEP)))}]
  set load_pin [sta::find_pin [pin_name $to]]
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set x [expr {$x1 + ($x2 - $x1) * $stage / double($stages)}]
    set y [expr {min(max($y1 + ($y2 - $y1) * $stage / double($stages), $channel_low), $channel_high)}]
    set index [incr bus_added]
    insert_buffer -buffer_cell $bus_cell -load_pins [list $load_pin] -location [list $x $y] \
      -buffer_name eco_bus_$index -net_name eco_bus_net_$index
    # The new buffer drives the load now, under a name the command may extend
    set driver [net_driver [[sta::sta_to_db_pin $load_pin] getNet]]
    set load_pin [sta::find_pin "[[$driver getInst] getName]/A"]
  }
}
utl::info FLW 954 "eco_route: capture bus, $bus_removed repeaters removed, $bus_added placed along the channel,\
  [llength $bus_skipped] ports left as they were: $bus_skipped"

# Wide fan-outs named in ECO_SPLIT (a gate and a group count): the net of
# most loads in the gate's fan-out through buffers and inverters is found by
# query (buffers only), and its loads, taken in order of x, are shared among that many
# copies of its driver's cell, each placed at the centre of its loads. The
# gather's load enable from env_ready (the gate u_gather/_563_) drove 60
# loads from one buffer in one placement and 63 in another, with over 200 ps
# of slew at its far loads; the names of the placement's buffers differ from
# one placement to the next, the synthesized gate's do not.
proc widest_fanout {term} {
  set net [$term getNet]
  set best {}
  if {[string match "BUF*" [[[$term getInst] getMaster] getName]]} {
    set best [list $net [llength [$net getITerms]]]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![string match "BUF*" [[[$load getInst] getMaster] getName]]} {
      continue
    }
    set found [widest_fanout [[$load getInst] findITerm Y]]
    if {$best eq "" || [lindex $found 1] > [lindex $best 1]} {
      set best $found
    }
  }
  return $best
}
set split_added 0
set split_nets {}
if {[info exists ::env(ECO_SPLIT)]} {
  foreach {name groups} $::env(ECO_SPLIT) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      puts "ERROR: no instance $name to split"
      exit 1
    }
    set widest [widest_fanout [$gate findITerm Y]]
    if {$widest eq ""} {
      puts "ERROR: no buffer in the fan-out of $name to split"
      exit 1
    }
    set net [lindex $widest 0]
    set driver [[net_driver $net] getInst]
    set name [$driver getName]
    lappend split_nets [$net getName]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [list [lindex [pin_location $term] 0] [lindex [pin_location $term] 1] [pin_name $term]]
      }
    }
    set loads [lsort -real -index 0 $loads]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    for {set group 0} {$group * $size < [llength $loads]} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0.0
      set y 0.0
      set pins {}
      foreach member $members {
        lassign $member u v pin
        set x [expr {$x + $u / [llength $members]}]
        set y [expr {$y + $v / [llength $members]}]
        lappend pins [sta::find_pin $pin]
      }
      set index [incr split_added]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
    }
    utl::info FLW 957 "eco_route: [llength $loads] loads of $name shared among $group copies"
  }
}

# Changed and new nets take the placement estimate, and every unchanged net
# the extraction again. With the incremental global route open, removing a
# repeater crashed the router on the merged nets (GlobalRouter::removeNet),
# placing a buffer crashed the legalizer (Opendp::pointOffMacro), and
# repair_design stopped on a three-pin net inside one routing cell whose
# global route it could not follow (RSZ-0074).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The extraction still names the port nets that the chains cut short, and the
# split nets, so these take the estimate again
set bus_nets {}
foreach {from to} $bus_runs {
  dict set bus_nets [[$from getNet] getName] 1
  dict set bus_nets [[$to getNet] getName] 1
}
foreach inst [$block getInsts] {
  if {[string match eco_bus_* [$inst getName]]} {
    dict set bus_nets [[[$inst findITerm A] getNet] getName] 1
    dict set bus_nets [[[$inst findITerm Y] getNet] getName] 1
  }
}
foreach name $split_nets {
  dict set bus_nets $name 1
}
foreach name [dict keys $bus_nets] {
  est::estimate_parasitic_net [sta::find_net $name]
}

set rebuffered [figures]
report_checks -path_delay max -corner slow -through [get_ports $::env(ECO_BUS_PORTS)] -format end \
  -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -through [get_ports $::env(ECO_BUS_PORTS)] -format end \
  -group_path_count 5 -digits 1

# Repair
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal

# The reset pins' hold into the synchronizers counts only in shift, which
# this session does not time, and the func bound on them has over 900 ps to
# spare. Each pin gets a chain of hold cells ahead of its fan-out instead.
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
foreach {port count} $::env(ECO_RESET_HOLD) {
  set net [[$block findBTerm $port] getNet]
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set driver [$term getInst]
    }
  }
  set load_net [[$driver findITerm Y] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set loads {}
    set terms {}
    foreach term [$load_net getITerms] {
      if {[$term isInputSignal]} {
        lappend terms $term
        lappend loads [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_${port}_hold_$index -net_name eco_${port}_hold_net_$index
    # The new buffer drives the loads now, under a name the command may extend
    set load_net [[lindex $terms 0] getNet]
    foreach term [$load_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
  }
}
set repaired [figures]
utl::info FLW 955 "eco_route: figures before $before, with the bus chains $rebuffered, repaired $repaired"
report_checks -path_delay max -corner slow -format end -group_path_count 10 -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 10 -digits 1

# New and resized cells are legalized around the unchanged ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $original $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose cells were added, removed, moved or resized go,
# where the router has not dropped them already
set changed [snapshot]
set dirty {}
set counts {added 0 removed 0 changed 0}
dict for {name state} $changed {
  if {![dict exists $original $name]} {
    dict incr counts added
  } elseif {[lrange [dict get $original $name] 0 1] ne [lrange $state 0 1]} {
    dict incr counts changed
    foreach net [lindex [dict get $original $name] 2] {
      dict set dirty $net 1
    }
  } else {
    continue
  }
  foreach net [lindex $state 2] {
    dict set dirty $net 1
  }
}
dict for {name state} $original {
  if {![dict exists $changed $name]} {
    dict incr counts removed
    foreach net [lindex $state 2] {
      dict set dirty $net 1
    }
  }
}
# Every signal net loses its wires and is routed again from a new global
# route, with the resistance-aware weighting of the flow's own global route,
# so that the router sees every wire as its own. A route of the changed nets
# alone, with the rest held as fixed metal, left 26 corner spacings and
# end-of-line markers against held metal after five attempts.
set rerouted 0
foreach name [dict keys $dirty] {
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
utl::info FLW 950 "eco_route: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts changed] moved or resized, $rerouted nets changed, [dict size $routed] nets to route"
set channel [open $out/eco_route_nets.txt w]
foreach name [dict keys $routed] {
  puts $channel $name
}
close $channel

source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
global_route -congestion_iterations 10 -allow_congestion -resistance_aware -verbose \
  -congestion_report_file $out/eco_route_congestion.rpt

set channel [open $::env(ECO_REPORT) w]
puts $channel "func, SS and FF, flow parasitics for unchanged nets and placement estimates for the others"
puts $channel [format "%-34s %10s %10s %10s" "" before "bus chains" repaired]
foreach name {"setup worst slack at slow (ps)" "setup total negative slack" "hold worst slack at fast (ps)"
    "hold total negative slack" "slew violations" "capacitance violations"} value $before middle $rebuffered result $repaired {
  puts $channel [format "%-34s %10s %10s %10s" $name $value $middle $result]
}
puts $channel "capture bus: $bus_removed repeaters removed, $bus_added buffers placed along the channel"
puts $channel "drivers upsized for slew: $upsized, split buffers: $split_added"
puts $channel "cells added [dict get $counts added], removed [dict get $counts removed],\
  moved or resized [dict get $counts changed], nets changed $rerouted, nets routed [dict size $routed]"
close $channel
puts [exec cat $::env(ECO_REPORT)]

# The router writes access points back for every pin; those of the first
# route go. A route that ends with violations is written as it stands, with
# the nets that its markers name, for another attempt in a session of its own
# (held_route_mend.tcl).
foreach term [$block getITerms] {
  $term clearPrefAccessPoints
}
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
write_sdc -no_timestamp $out/5_route.sdc
if {$violations > 0} {
  write_db $out/5_route_attempt.odb
  set channel [open $out/eco_route_mend.txt w]
  foreach name [held_route::marker_nets $out/eco_route_drc.rpt] {
    puts $channel $name
  }
  close $channel
  puts "eco_route: $violations violations are left, their nets are routed again in the next attempt"
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/5_route.odb
