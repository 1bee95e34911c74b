# Bad input for flow/common/ci_checks.tcl: the placed slice with every via
# taken off one VSS rail (the lowest on M1 and M2), which leaves that rail
# and the cells on it joined to nothing. VDD stays whole.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [$block findNet VSS]
set rail {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
      if {![llength $rail] || [$box yMin] < [lindex $rail 0]} {
        set rail [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $rail]} {
  puts "no VSS rail on M1"
  exit 1
}
set cut 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [lindex $rail 0] && $y <= [lindex $rail 1]} {
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
if {!$cut} {
  puts "no via on the lowest VSS rail"
  exit 1
}
puts "took $cut vias off the VSS rail at y [lindex $rail 0] to [lindex $rail 1] (database units)"
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
