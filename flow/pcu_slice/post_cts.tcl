# Leaves, tap balance and timing repair once the clock tree is built
#
# Port delays count from the registers' mean clock arrival, which is known
# only now, so the constraints are read again before repair. The flow has
# dropped SDC_FILE by this stage; PCU_SDC_FILE names the same file.
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] .. common clock_leaves.tcl]

pcu_slice_clock::registers_to_leaves
pcu_move_clock_leaves 10
detailed_placement
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tap balance
pcu_slice_clock::prepare_balance
set target [pcu_clock::balance]

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
estimate_parasitics -placement

# The clock gates left their enable logic for their registers, so the enable
# and test-enable nets are repaired for slew before timing
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
pcu_clock::report [pcu_clock::tap_arrivals] $target "after repair"
global_connect
