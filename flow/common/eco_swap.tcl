# Swap-only ECO on a routed, filled block
#
# Cells change only for a twin of the same footprint (another Vt), so that
# every wire stays where it is and nothing is routed again. The incremental
# global router is never opened here: with it open, a swapped cell's nets
# lost their detailed wires (181 nets on the slice).

foreach var {ECO_VARS ECO_DB ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_OUT ECO_REPORT ECO_SETUP_MARGIN} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "ERROR: $var is not set"
    exit 1
  }
}
source $::env(ECO_VARS)
set out $::env(ECO_OUT)
file mkdir $out [file dirname $::env(ECO_REPORT)]

# Design, parasitics and constraints
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
# Layer RC only for the resizer's own checks; every net has extracted parasitics
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# The flow's mode leaves scan_en free, which times paths that no sign-off
# mode has, so a level can pick its mode
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "flow"}]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc figures {} {
  return [list \
    [format %.1f [worst_slack -corner slow -max]] \
    [format %.1f [total_negative_slack -corner slow -max]] \
    [format %.1f [worst_slack -corner fast -min]] \
    [format %.1f [total_negative_slack -corner fast -min]]]
}

proc masters {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

set before [figures]
set original [masters]

# The level's own edits, such as the slice's clock trim, one file after
# another in the order given
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  foreach edits $::env(ECO_EDITS_TCL) {
    source $edits
  }
}

# Setup, by SLVT twins on the worst path at the slow corner, one path at a
# time. The resizer's own repair_timing crashed here without the placement
# estimate that it expects. One path a group comes out, worst first, so the
# first is the worst of all groups.
proc worst_path {} {
  set text [with_output_to_variable report {
    report_checks -path_delay max -corner slow -group_path_count 1 -sort_by_slack -fields {} -digits 3
  }]
  set cells {}
  set slack {}
  foreach line [split $report \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/\S+ \((\S+)\)$} $line -> inst cell]} {
      lappend cells $inst $cell
    }
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} break
  }
  return [list $slack $cells]
}

set setup_swaps 0
for {set round 0} {$round < 200} {incr round} {
  lassign [worst_path] slack cells
  if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  set moved 0
  foreach {inst cell} $cells {
    if {[string match {*DF*} $cell] || ![regsub {_ASAP7_75t_[LR]$} $cell {_ASAP7_75t_SL} twin]} {
      continue
    }
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$twin] 0]
    incr moved
  }
  if {!$moved} {
    break
  }
  incr setup_swaps $moved
}
utl::info FLW 948 "eco_swap: $setup_swaps cells swapped to SLVT for setup in $round rounds"

# Failing paths, one an endpoint. with_output_to_variable runs its body outside
# the procedure, so the arguments go through globals.
proc failing_paths {check count} {
  set ::eco_count $count
  set ::eco_check $check
  set ::eco_corner [dict get {min fast max slow} $check]
  set text [with_output_to_variable report {
    report_checks -path_delay $::eco_check -corner $::eco_corner -group_path_count $::eco_count \
      -endpoint_path_count 1 -fields {} -digits 3
  }]
  set paths {}
  set cells {}
  foreach line [split $report \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      set cells {}
    }
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/\S+ \((\S+)\)$} $line -> inst cell]} {
      lappend cells $inst $cell
    }
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} {
      lappend paths [list $endpoint $slack $cells]
    }
  }
  return $paths
}

# Worst slack of a check through a cell's output
proc slack_through {inst check} {
  set pins [get_pins -quiet $inst/Y]
  if {![llength $pins]} {
    return 1e9
  }
  set ::eco_through $pins
  set ::eco_check $check
  set ::eco_corner [dict get {min fast max slow} $check]
  set text [with_output_to_variable report {
    report_checks -path_delay $::eco_check -corner $::eco_corner -through $::eco_through -fields {} -digits 3
  }]
  if {[regexp {([-0-9.]+)\s+slack} $report -> slack]} {
    return $slack
  }
  return 1e9
}

# Setup past the worst path, where a level asks for it: the failing paths'
# LVT and RVT cells get SLVT twins, endpoint by endpoint, unless hold through
# the cell falls below its margin at the fast corner
set path_swaps 0
if {[info exists ::env(ECO_SETUP_PATHS)] && $::env(ECO_SETUP_PATHS) ne ""} {
  set hold_floor [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
  set tried {}
  for {set round 0} {$round < 20} {incr round} {
    set moved 0
    foreach path [failing_paths max $::env(ECO_SETUP_PATHS)] {
      lassign $path endpoint slack cells
      if {$slack >= $::env(ECO_SETUP_MARGIN)} continue
      foreach {inst cell} $cells {
        if {[dict exists $tried $inst] || [string match {*DF*} $cell] || [string match {*ICG*} $cell]} continue
        dict set tried $inst 1
        if {![regsub {_ASAP7_75t_[LR]$} $cell {_ASAP7_75t_SL} twin]} continue
        set old [lindex [get_lib_cells */$cell] 0]
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$twin] 0]
        if {[slack_through $inst min] < $hold_floor} {
          replace_cell [get_cells $inst] $old
        } else {
          incr moved
        }
      }
    }
    incr path_swaps $moved
    if {!$moved} break
  }
  utl::info FLW 951 "eco_swap: $path_swaps cells on failing setup paths swapped to SLVT"
}

# Hold, where a level asks for it: the data cells of each failing path at the
# fast corner go one Vt slower (SLVT to LVT, LVT to RVT), and a swap that takes
# the setup through that cell below the margin at the slow corner is undone.
# A cell takes at most ECO_HOLD_STEPS such steps (one unless the level asks
# for two, SLVT to RVT).
set hold_swaps 0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set steps [expr {[info exists ::env(ECO_HOLD_STEPS)] && $::env(ECO_HOLD_STEPS) ne "" ? $::env(ECO_HOLD_STEPS) : 1}]
  set tried {}
  for {set round 0} {$round < 20} {incr round} {
    set moved 0
    foreach path [failing_paths min 200] {
      lassign $path endpoint slack cells
      if {$slack >= $::env(ECO_HOLD_MARGIN)} continue
      foreach {inst cell} $cells {
        if {[dict exists $tried $inst] && [dict get $tried $inst] >= $steps} continue
        if {[string match {*DF*} $cell] || [string match {*ICG*} $cell]} continue
        dict incr tried $inst
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> stem flavour]} continue
        set twin [lindex [get_lib_cells -quiet */${stem}[dict get {SL L L R} $flavour]] 0]
        if {$twin eq ""} continue
        set old [lindex [get_lib_cells */$cell] 0]
        replace_cell [get_cells $inst] $twin
        if {[slack_through $inst max] < $::env(ECO_SETUP_MARGIN)} {
          replace_cell [get_cells $inst] $old
          dict set tried $inst $steps
        } else {
          incr moved
        }
      }
    }
    incr hold_swaps $moved
    if {!$moved} break
  }
  utl::info FLW 949 "eco_swap: $hold_swaps cells swapped one Vt slower for hold"
}

set after [figures]

# Nothing may have been added, removed or unrouted
set changed [masters]
set swapped 0
set errors {}
dict for {name master} $changed {
  if {![dict exists $original $name]} {
    lappend errors "cell $name was added"
  } elseif {[dict get $original $name] ne $master} {
    incr swapped
  }
}
if {[dict size $changed] != [dict size $original]} {
  lappend errors "[expr {[dict size $original] - [dict size $changed]}] cells were removed"
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend errors "net [$net getName] has no wire"
  }
}

set channel [open $::env(ECO_REPORT) w]
puts $channel [format "%-34s %10s %10s" "" before after]
foreach name {"setup worst slack at slow (ps)" "setup total negative slack" "hold worst slack at fast (ps)" "hold total negative slack"} \
    value $before result $after {
  puts $channel [format "%-34s %10s %10s" $name $value $result]
}
puts $channel "cells swapped $swapped, nothing added, removed or routed again"
close $channel
puts [exec cat $::env(ECO_REPORT)]

if {[llength $errors]} {
  puts "ERROR: [llength $errors] findings, first [lindex $errors 0]"
  exit 1
}
write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc
