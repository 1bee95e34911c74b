# Clock tree settings of the top

# Clock wires are estimated on M5. The trunk is scripted (clock_tree.tcl):
# pre_cts.tcl places it and hands the tree builder the tap nets in CTS_ARGS.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Port budgets follow the built tree, so timing repair waits for the SDC to be
# read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
