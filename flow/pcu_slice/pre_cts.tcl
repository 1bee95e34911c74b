# Trunk, nodes and taps of the slice's clock; the tree builder then buffers
# only the tap nets and the clock gates' outputs
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_tree.tcl]

set clock_nets [pcu_slice_clock::build]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets \
  -clk_nets [join $clock_nets " "]]
