# Top netlist whose bf_ready register has lost its input, a bad input for make
# reset-x-gates-top-test. bf_ready then stays unknown after reset.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Walk back from the port through buffers and inverters to the register
set port [$block findBTerm bf_ready]
if {$port eq "NULL"} {
  utl::error FLW 945 "reset case: no port bf_ready"
}
set net [$port getNet]
set register NULL
for {set step 0} {$step < 20} {incr step} {
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set register $inst
    break
  }
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
  set net [[$inst findITerm A] getNet]
}
if {$register eq "NULL"} {
  utl::error FLW 946 "reset case: no register found behind bf_ready"
}
[$register findITerm D] disconnect
utl::info FLW 947 "reset case: cut D of [$register getName] ([[$register getMaster] getName])"

write_verilog $::env(CASE_OUT)
