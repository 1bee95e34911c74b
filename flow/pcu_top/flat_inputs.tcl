# Input budgets as flat timing counts them, for a swap or fix round
#
# The top's constraints count each core input's budget from a register clock
# pin near the mean clock arrival at the top's own registers. Flat timing,
# which sees the slices' registers too, counts it from one near their common
# mean. At SS that lies later (47.3 ps on the kit-update ECO's closing stage,
# 932.4 against 885.1 ps), so an input path that the top meets with less than
# that to spare misses setup flat. At FF, on the hold push's route of the top
# laid out from commit 85a168a, flat timing with the flow's extraction missed
# hold by 3.7 ps on bf_valid paths that the top's own timing met with at
# least 3.6 ps. The reference does not explain that gap: on the base route of
# the same layout the flat reference lay 39.8 ps later than the top's at FF,
# not earlier. Its cause is not known, so the minimum budgets are counted
# early by a margin.
#
# Sourced after the constraints (ECO_EDITS_TCL), this sets the functional core
# inputs' maximum budgets ECO_INPUT_SHIFT ps tighter and their minimum budgets
# ECO_INPUT_HOLD_SHIFT ps earlier than the reference, so that the round judges
# setup as flat timing does and hold with that margin. Delays cannot differ by
# corner, so the earlier minimum holds at SS too, where hold at the inputs has
# tens of ps to spare. Only this session sees it; the constraints stay as they
# are. The reference pin and its arrivals go to the log
# (flow/common/clock_reference.tcl), as flat timing's own do.

foreach var {ECO_INPUT_SHIFT ECO_INPUT_HOLD_SHIFT} {
  if {![info exists ::env($var)] || ![string is double -strict $::env($var)]} {
    puts "ERROR: $var is not set to a number of ps"
    exit 1
  }
}
if {![info exists core_outside] || [info procs budget_inputs] eq ""} {
  puts "ERROR: flat_inputs.tcl needs the top's constraints (core_outside, budget_inputs) sourced first"
  exit 1
}
source [file join [file dirname [info script]] .. common clock_reference.tcl]
set shift $::env(ECO_INPUT_SHIFT)
set hold_shift $::env(ECO_INPUT_HOLD_SHIFT)
# The budgets of constraints/pcu_top.sdc, each tightened by the shifts
foreach {budget ports} {450 {bf_data* bf_first bf_valid} 500 env_ready 550 cap_in*} {
  set_input_delay {*}$core_outside -max [expr {$budget + $shift}] [get_ports $ports]
  set_input_delay {*}$core_outside -min [expr {-$hold_shift}] [get_ports $ports]
}
utl::info FLW 949 "flat_inputs: core input budgets in func $shift ps tighter for setup and $hold_shift ps earlier\
  for hold, as flat timing counts them"
utl::info FLW 952 "flat_inputs: [clock_reference_note clk]"
set ::flat_inputs_applied 1
