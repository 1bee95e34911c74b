# Bad input for scripts/targets.tcl and scripts/check_floorplan.tcl: a level's
# database with buffers worth 5% of the core added, which lifts the slice's
# starting utilization out of its band and the top's channel fill over its limit.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]
set master [$db findMaster BUFx24_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "targets case: no BUFx24_ASAP7_75t_R in $::env(CASE_IN)"
}

set core [$block getCoreArea]
set wanted [expr {0.05 * double([$core dx]) * [$core dy]}]
set added 0.0
for {set count 0} {$added < $wanted} {incr count} {
  odb::dbInst_create $block $master "targets_case_buffer_$count"
  set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
}
puts "targets case: added $count buffers"

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
