# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
# Global routing leaves about 400 gcells overflowed by one to three tracks at the bank channel mouths and along
# the macro edges after its 30 rounds. Detailed routing is allowed to finish them rather than stopping here.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
