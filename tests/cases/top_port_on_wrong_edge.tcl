# Bad input for scripts/check_floorplan.tcl: the placed top with cap_out[0]
# moved from the east edge to the west edge at the same height.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findBTerm {cap_out[0]}] getBBox]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
set x [expr {double([[$block getDieArea] xMin]) / $dbu}]
place_pin -pin_name {cap_out[0]} -layer M6 -location [list $x $y] -force_to_die_boundary
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
