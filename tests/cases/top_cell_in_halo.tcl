# Bad input for scripts/check_floorplan.tcl: the placed top with one cell of
# the register port moved 0.54 um off the west side of slice 1, inside its
# 1.08 um row halo.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

set slice [[$block findInst {g_slice\[1\].u_slice}] getBBox]
set moved ""
foreach inst [$block getInsts] {
  if {[string match u_reg_port/* [$inst getName]] && ![$inst isFixed] && [$inst isPlaced]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "floorplan case: no placed cell of u_reg_port in $::env(CASE_IN)"
}
set width [[$moved getBBox] getDX]
$moved setLocation [expr {[$slice xMin] - round(0.54 * $dbu) - $width}] [expr {[$slice yMin] + round(27 * $dbu)}]
puts "floorplan case: moved [$moved getName]"

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
