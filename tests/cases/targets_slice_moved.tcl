# Bad input for scripts/targets.tcl and scripts/check_floorplan.tcl: the top
# with slice 5 moved 2.4 um east, which widens the channel west of it to
# 14.4 um.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]

set moved 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] ne {g_slice[5].u_slice}} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round(2.4 * [$block getDbUnitsPerMicron])}] $y
  $inst setPlacementStatus $status
  incr moved
}
if {$moved != 1} {
  error "targets case: no slice 5 in $::env(CASE_IN)"
}

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
