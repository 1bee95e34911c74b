# The Vt swaps that flat timing asked for (flow/pcu_top/flat_swaps.tcl), on
# the top's database
#
# Sourced by flow/common/eco_swap.tcl after the constraints and after
# flow/pcu_top/flat_inputs.tcl (ECO_EDITS_TCL), so that the top's timing here
# counts the core inputs' budgets as flat timing does. ECO_FLAT_SWAPS names
# the lists of the flat sessions. A swap for setup is kept where hold through
# the cell at FF keeps ECO_HOLD_MARGIN, a swap for hold where setup through
# it at SS keeps ECO_SETUP_MARGIN; a cell named by both lists is left as it
# is. Judged in the top's own budgets instead, hold swaps on an input's stem
# spent the setup margin that flat timing's later reference takes. Swaps move
# no wire.

if {![info exists ::env(ECO_FLAT_SWAPS)] || $::env(ECO_FLAT_SWAPS) eq ""} {
  puts "ERROR: ECO_FLAT_SWAPS names no list of flat timing's swaps"
  exit 1
}
if {![info exists ::flat_inputs_applied]} {
  puts "ERROR: flat_swaps_apply.tcl needs flow/pcu_top/flat_inputs.tcl sourced first"
  exit 1
}
set flat_swaps [dict create]
foreach file $::env(ECO_FLAT_SWAPS) {
  if {![file readable $file]} {
    puts "ERROR: the list of flat swaps $file cannot be read"
    exit 1
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5 || [lindex $line 0] ni {setup hold}} {
      puts "ERROR: cannot read '$line' in $file"
      exit 1
    }
    lassign $line check name master twin slack
    if {[dict exists $flat_swaps $name] && [lindex [dict get $flat_swaps $name] 0] ne $check} {
      dict set flat_swaps $name [list both $master $twin $slack]
    } elseif {![dict exists $flat_swaps $name]} {
      dict set flat_swaps $name [list $check $master $twin $slack]
    }
  }
  close $channel
}

proc flat_slack_through {inst check} {
  set ::flat_through [get_pins $inst/Y]
  set ::flat_check $check
  set ::flat_corner [dict get {min fast max slow} $check]
  set text [with_output_to_variable report {
    report_checks -path_delay $::flat_check -corner $::flat_corner -through $::flat_through -fields {} -digits 3
  }]
  if {[regexp {([-0-9.]+)\s+slack} $report -> slack]} {
    return $slack
  }
  return 1e9
}

set flat_kept {setup 0 hold 0}
set flat_undone {setup 0 hold 0}
dict for {name row} $flat_swaps {
  lassign $row check master twin slack
  if {$check eq "both"} {
    utl::info FLW 944 "flat_swaps: $name is on a setup and a hold path that flat timing misses, left as it is"
    continue
  }
  set cells [get_cells -quiet $name]
  if {![llength $cells]} {
    puts "ERROR: flat_swaps: no instance $name in the top's database"
    exit 1
  }
  set now [get_property $cells ref_name]
  if {$now ne $master} {
    utl::info FLW 945 "flat_swaps: $name is $now, not $master as timed flat, left as it is"
    continue
  }
  set old [lindex [get_lib_cells */$master] 0]
  set new [lindex [get_lib_cells */$twin] 0]
  if {$new eq ""} {
    puts "ERROR: flat_swaps: no library cell $twin"
    exit 1
  }
  replace_cell $cells $new
  if {$check eq "setup"} {
    set other [flat_slack_through $name min]
    set floor $::env(ECO_HOLD_MARGIN)
  } else {
    set other [flat_slack_through $name max]
    set floor $::env(ECO_SETUP_MARGIN)
  }
  if {$other < $floor} {
    replace_cell $cells $old
    dict incr flat_undone $check
  } else {
    dict incr flat_kept $check
  }
}
utl::info FLW 946 "flat_swaps: for setup [dict get $flat_kept setup] swapped, [dict get $flat_undone setup] undone;\
  for hold [dict get $flat_kept hold] swapped, [dict get $flat_undone hold] undone"
