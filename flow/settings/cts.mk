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

# TREE ADJUSTMENTS
export TREE_TCL = $(FLOW_DIR)/scripts/cts_tree.tcl
# A sink farther than this from its driver goes behind a new leaf buffer.
export TREE_LEAF_REACH = 150
export TREE_LEAF_BUFFER = sg13g2_buf_8
# The buffer that clocks the slot gates from higher up the macro tree, and its delay with the wire to the gates
# and their own leaf buffer, measured on the placed tree.
export TREE_GATE_BUFFER = sg13g2_buf_16
export TREE_GATE_BUFFER_DELAY = 0.35
export TREE_TEST_MODE_BUFFER = sg13g2_buf_16
# Signal wire resistance (kohm/um) and capacitance (pF/um) at the slow corner for the repair after the tree.
export TREE_WIRE_RESISTANCE = 2.32e-3
export TREE_WIRE_CAPACITANCE = 2.1e-4
# Margins in percent for the electrical repair after the tree. Sign-off read up to 19% over the slew limit and
# 14% over the capacitance limit on nets that the flow had judged within them.
export TREE_SLEW_MARGIN = 25
export TREE_CAP_MARGIN = 25

# REPORTS
# From the clock tree on, the stage figures come from make stage-report, so the flow's metrics, several minutes
# a stage on this design, are left out.
export SKIP_REPORT_METRICS = 1
