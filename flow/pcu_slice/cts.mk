# Clock tree settings of the line slice

# Scripted trunk and taps (clock_tree.tcl). The tree builder gets the tap
# nets in CTS_ARGS, with sinks clustered within 20 um so that no leaf net
# runs round a macro (174 ps of clock slew at TT with the default).
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl

# Port budgets follow the built tree, so timing repair waits for the SDC to be
# read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl

# Hold margin: sign-off's extracted hold slack was up to 31 ps (99th
# percentile) below the flow's global-route estimate on the routed slice of
# flow c34520a, and flat timing reads hold inside a block up to 6 ps worse
export HOLD_SLACK_MARGIN = 37
export SETUP_SLACK_MARGIN = 5
