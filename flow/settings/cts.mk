# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# REPAIR AFTER THE TREE
# The stock repair is skipped and run from the hook instead, with the constraints read again on the built tree.
# SDC_FILE is no longer set there, so the path goes under a name of its own.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export TREE_SDC_FILE = $(FLOW_SDC_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 0.05

# REPORTS
# From the clock tree on, the stage figures come from make stage-report, so the flow's metrics, several minutes
# a stage on this design, are left out.
export SKIP_REPORT_METRICS = 1
