# Placement settings of the top

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/post_global_place_skip_io.tcl
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export GPL_TIMING_DRIVEN = 1
# Routability mode inflates cells inside the 10 um bands and never settles.
# The top's cells fill under 5% of the channels, so congestion is judged at
# global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl
