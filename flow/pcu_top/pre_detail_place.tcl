# Regions released, scan_mode buffered and cells off the slices before
# legalization
source [file join [file dirname [info script]] geometry.tcl]
pcu_top::release_regions

# scan_mode buffer tree
#
# The flow holds scan_mode at 0, so buffer_ports skips the port and repair
# leaves its net alone. That net runs from the north edge to all eight slices
# and the reset synchronizers' bypass muxes in the south strip (2.84 ns of
# slew there in shift). The port gets a buffer of its own, and the case
# analysis is lifted while repair builds the tree behind it. This is done
# here rather than after global placement, where repair still passed the net
# over once timing-driven placement had run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm scan_mode] getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net scan_mode -location $port_location \
  -buffer_name scan_mode_port -net_name scan_mode_buffered
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

pcu_top::clear_slices
