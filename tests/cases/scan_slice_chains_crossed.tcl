# Top with the scan inputs of chains 0 and 1 of slice 2 crossed at the slice's
# pins, a bad input for make scan-shift-top-test as a netlist and for make
# top-check-floorplan-test as a database. Top chains 16 and 17 then leave at
# each other's scan_out.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set slice [$block findInst {g_slice\[2\].u_slice}]
if {$slice eq "NULL"} {
  utl::error FLW 940 "scan case: no instance g_slice\[2\].u_slice"
}
set first [$slice findITerm {scan_in[0]}]
set second [$slice findITerm {scan_in[1]}]
if {$first eq "NULL" || $second eq "NULL"} {
  utl::error FLW 941 "scan case: [$slice getName] has no pins scan_in\[0\] and scan_in\[1\]"
}

set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
utl::info FLW 942 "scan case: crossed scan_in\[0\] and scan_in\[1\] of [$slice getName]"

if {[file extension $::env(CASE_OUT)] eq ".odb"} {
  write_db $::env(CASE_OUT)
} else {
  write_verilog $::env(CASE_OUT)
}
