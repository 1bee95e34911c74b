# Clock Vt trim on the routed slice, with extracted parasitics
#
# The taps were balanced on placement parasitics. Once routed, the regions
# around the SRAM block arrived up to 70 ps later than the rest, because their
# nodes stand at the edges of the macros and their nets go round them. Every
# other tap that arrives no later than ECO_CLOCK_LATE ps after the median tap
# at SS gets its pads, itself and the tree below it swapped from LVT to RVT,
# which brings it some 20 ps closer to the late ones. Making the late taps
# faster with SLVT instead raised the drop in the row between the fundamental
# SRAMs, where two of their branches run, from 0.86% to 1.05%. The SRAM taps
# keep their planned offset. A swap between Vt flavours keeps the footprint,
# so no wire moves.
source [file join [file dirname [info script]] clock_tree.tcl]

set clock_late [expr {[info exists ::env(ECO_CLOCK_LATE)] ? $::env(ECO_CLOCK_LATE) : 25.0}]

# The cells of a tap's own branch: its pads, the tap, and every buffer and
# clock gate below it
proc branch_cells {tap} {
  set block [ord::get_db_block]
  set cells [concat [pcu_clock::pads $tap] [list [$block findInst $tap]]]
  set nets [list [pcu_clock::output_net [$block findInst $tap]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [pcu_clock::is_gate $inst]} {
        lappend cells $inst
        set output [pcu_clock::output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $cells
}

# The trim runs inside a procedure, since the ECO that sources it keeps its
# own variables at global level
proc clock_vt_trim {late} {
  pcu_slice_clock::prepare_balance
  set arrivals [pcu_clock::tap_arrivals]
  set times [lsort -real [dict values [dict map {tap times} $arrivals { dict get $times slow }]]]
  set median [lindex $times [expr {[llength $times] / 2}]]

  set swapped 0
  set slowed 0
  set kept {}
  dict for {tap times} $arrivals {
    if {[string match clktap_sram_* $tap]} continue
    if {[dict get $times slow] > $median + $late} {
      lappend kept [format "%s (%.1f ps)" $tap [dict get $times slow]]
      continue
    }
    incr slowed
    foreach inst [branch_cells $tap] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} continue
      set cell [get_lib_cells -quiet */$twin]
      if {![llength $cell]} {
        error "clock_vt_trim: no library cell $twin"
      }
      # through the resizer, so that its parasitics stay in step
      replace_cell [get_cells [$inst getName]] [lindex $cell 0]
      incr swapped
    }
  }
  utl::info FLW 947 "clock_vt_trim: median tap [format %.1f $median] ps at SS, $slowed taps slowed with\
    $swapped clock cells swapped to RVT, [llength $kept] late taps kept\n  [join $kept "\n  "]"
  pcu_clock::report [pcu_clock::tap_arrivals] [pcu_clock::targets $arrivals] "after the Vt trim"
}

clock_vt_trim $clock_late
