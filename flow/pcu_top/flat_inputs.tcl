# Input budgets as flat timing counts them, for a swap round
#
# The top's constraints count each core input's budget from the mean clock
# arrival at the top's own registers. Flat timing, which sees the slices'
# registers too, counts it from their common mean, which lies later at SS
# (47.3 ps on the kit-update ECO's closing stage, 932.4 against 885.1 ps), so
# an input path that the top meets with less than that to spare misses flat.
# Sourced by eco_swap.tcl after the constraints (ECO_EDITS_TCL), this sets the
# functional core inputs' budgets ECO_INPUT_SHIFT ps tighter, so that the
# swap round judges them as flat timing does. Only this session sees it; the
# constraints stay as they are.

if {![info exists ::env(ECO_INPUT_SHIFT)] || ![string is double -strict $::env(ECO_INPUT_SHIFT)]} {
  puts "ERROR: ECO_INPUT_SHIFT is not set to a number of ps"
  exit 1
}
if {![info exists core_outside] || [info procs budget_inputs] eq ""} {
  puts "ERROR: flat_inputs.tcl needs the top's constraints (core_outside, budget_inputs) sourced first"
  exit 1
}
set shift $::env(ECO_INPUT_SHIFT)
# The budgets of constraints/pcu_top.sdc, each tightened by the shift
foreach {budget ports} {450 {bf_data* bf_first bf_valid} 500 env_ready 550 cap_in*} {
  budget_inputs $core_outside [expr {$budget + $shift}] [get_ports $ports]
}
utl::info FLW 949 "flat_inputs: core input budgets in func $shift ps tighter, as flat timing counts them"
