# Bad input for scripts/cell_kinds.tcl: the placed slice with one buffer under
# a name that neither synthesis nor any flow stage gives.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]
set master [$db findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "cell_kinds case: no BUFx2_ASAP7_75t_R in $::env(CASE_IN)"
}
odb::dbInst_create $block $master spare_buffer_0

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
