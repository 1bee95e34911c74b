# Vt swaps of the top's own cells that flat timing asks for
#
# Sourced at the end of one corner and mode of scripts/flat_timing.tcl
# (FLAT_AFTER_TCL), where the top and every slice copy are timed as netlists
# with their parasitics. The top's own timing reads each slice through its
# model, which does not show what a slow edge at a slice input costs inside
# the slice, nor the slice's own hold once its inputs' wires are real: on the
# rebuilt top, flat timing missed setup at SS by 12.8 ps into slice 0's reset
# register and hold at FF by up to 8.8 ps into slice 5's input registers,
# both met in the top's view. Here, at this session's corner:
# * setup (SS): the top's own LVT and RVT cells on each path short of
#   FLAT_SWAP_SETUP_MARGIN ps are listed for their SLVT twins;
# * hold (FF): the top's own SLVT and LVT cells on each path short of
#   FLAT_SWAP_HOLD_MARGIN ps, the launching register among them, are listed
#   for their RVT twins.
# Cells inside a slice, clock gates, the launching clock's tree and, for
# setup, registers are left out. The list goes
# to $run/flat_swaps.txt; flow/pcu_top/flat_swaps_apply.tcl makes the swaps
# on the top's database where the top's own timing keeps the other check's
# margin.

foreach var {FLAT_SWAP_SETUP_MARGIN FLAT_SWAP_HOLD_MARGIN} {
  if {![info exists ::env($var)] || ![string is double -strict $::env($var)]} {
    error "$var is not set to a number of ps"
  }
}
set check [dict get {SS max FF min} $corner]
set margin [expr {$check eq "max" ? $::env(FLAT_SWAP_SETUP_MARGIN) : $::env(FLAT_SWAP_HOLD_MARGIN)}]
set steps [expr {$check eq "max" ? {_L _SL _R _SL} : {_SL _R _L _R}}]

set listed [dict create]
set ends [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
foreach end $ends {
  set slack [format %.1f [expr {[$end slack] * 1e12}]]
  # The pins run from the endpoint back to the start point and on through the
  # launching clock's tree, which is left alone: the walk stops at the
  # launching register
  set first 1
  foreach pin [[$end path] pins] {
    if {$first} {
      set first 0
      continue
    }
    if {[$pin is_top_level_port]} break
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    set master [get_name $cell]
    if {[regexp {DF|DLL|ICG} $master]} {
      # For hold, the launching register itself may go to RVT (its clock
      # pin's arc); the walk ends there
      if {$check eq "min" && [$pin is_driver] && ![string match {g_slice\[*} [get_full_name $inst]]
          && [regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base vt] && ![dict exists $listed [get_full_name $inst]]} {
        dict set listed [get_full_name $inst] [list $master ${base}_R $slack]
      }
      break
    }
    if {![$pin is_driver]} continue
    set name [get_full_name $inst]
    if {[string match {g_slice\[*} $name]} continue
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $master -> base vt]} continue
    if {![dict exists $steps $vt]} continue
    set twin $base[dict get $steps $vt]
    if {![dict exists $listed $name]} {
      dict set listed $name [list $master $twin $slack]
    }
  }
}
set channel [open $run/flat_swaps.txt w]
puts $channel "# [dict get {max setup min hold} $check] at $corner in $mode: instance, cell, twin, worst flat slack (ps) of a path through it"
dict for {name row} $listed {
  puts $channel "[dict get {max setup min hold} $check] $name [join $row { }]"
}
close $channel
puts "FLAT-TIMING NOTE $corner $mode: [llength $ends] paths short of $margin ps, [dict size $listed] top cells listed for swaps in $run/flat_swaps.txt"
