# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
# Global routing leaves about 400 gcells overflowed by one to three tracks at the bank channel mouths and along
# the macro edges after its 30 rounds. Detailed routing is allowed to finish them rather than stopping here.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The flow's repair with global routing parasitics reroutes incrementally after each step, which took over
# 15 minutes a step at this size. Setup and hold were repaired after the tree, so this pass is skipped, and the
# remaining slew and capacitance misses go to the repair on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# ANTENNAS
# The flow's antenna repair at global routing ends each of its rounds with an incremental global route, and
# with the last overflow at the bank 2 channel that reroute ran for over 35 minutes after 616 diodes. The repair
# is therefore left to the detailed routing stage (MAX_REPAIR_ANTENNAS_ITER_DRT, five rounds), which inserts
# diodes on the violating nets of the routed wires and routes only what changed.
export SKIP_ANTENNA_REPAIR = 1
# MACRO PIN DIODES
# One beside each macro input and each gate that a macro output drives (flow/scripts/macro_diodes.tcl), placed
# before global routing and again in each ECO pass for pins whose net has lost its diode.
export MACRO_DIODE = sg13g2_antennanp
