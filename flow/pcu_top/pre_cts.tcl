# Clock tree preparation of the top
#
# The trunk and the taps are placed here, and the tree builder then buffers
# only the tap nets, the clock gate's output and reg_clk.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_tree.tcl]

set clock_nets [pcu_clock_tree::build]
lappend clock_nets reg_clk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $clock_nets]
