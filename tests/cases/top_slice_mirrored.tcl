# Bad input for scripts/check_floorplan.tcl: the placed top with slice 6
# mirrored about its vertical axis in the same outline.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]

set slice [$block findInst {g_slice\[6\].u_slice}]
if {$slice eq "NULL"} {
  error "floorplan case: no slice 6 in $::env(CASE_IN)"
}
set x [[$slice getBBox] xMin]
set y [[$slice getBBox] yMin]
$slice setPlacementStatus PLACED
$slice setOrient MY
$slice setLocation $x $y
$slice setLocation [expr {2 * $x - [[$slice getBBox] xMin]}] [expr {2 * $y - [[$slice getBBox] yMin]}]
$slice setPlacementStatus FIRM

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
