# Bad input for scripts/targets.tcl and scripts/check_floorplan.tcl: the die
# raised by 10 um at its north edge, so that neither the slice is square nor
# the top 2:1.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set raise [expr {10 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $raise}]]

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
