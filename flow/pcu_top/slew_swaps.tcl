# Slew by swaps: the driver of each net over its slew limit gets its SLVT
# twin, which drives harder in the same footprint, unless the hold slack
# through it falls below ECO_HOLD_MARGIN at the fast corner

set hold_floor [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set text [with_output_to_variable report {
  report_check_types -max_slew -violators -digits 1
}]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

# A driver may be a slice's output pin, which has no twin and is left alone
set slew_swaps 0
set blocks 0
foreach inst [dict keys $drivers] {
  set cell [get_property [get_cells $inst] ref_name]
  if {![string match *_ASAP7_75t_* $cell]} {
    incr blocks
    utl::info FLW 948 "eco_swap: $inst ($cell) drives a net over the slew limit and has no twin"
    continue
  }
  if {[string match {*DF*} $cell] || ![regsub {_ASAP7_75t_[LR]$} $cell {_ASAP7_75t_SL} twin]} continue
  set old [lindex [get_lib_cells */$cell] 0]
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$twin] 0]
  set ::eco_through [get_pins $inst/Y]
  set text [with_output_to_variable report {
    report_checks -path_delay min -corner fast -through $::eco_through -fields {} -digits 3
  }]
  if {[regexp {([-0-9.]+)\s+slack} $report -> slack] && $slack < $hold_floor} {
    replace_cell [get_cells $inst] $old
  } else {
    incr slew_swaps
  }
}
utl::info FLW 947 "eco_swap: $slew_swaps of [dict size $drivers] drivers of nets over the slew limit swapped to SLVT"
