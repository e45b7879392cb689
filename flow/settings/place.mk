# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan.tcl
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/regions.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/region_groups.tcl
# The capture branch region is an 80 um square at the in_clk pad, about a fifth filled by its 20 cells.
export CAPTURE_REGION_SIZE = 80
export PLACE_DENSITY = 0.60
# Partial blockage on each bank channel during global placement, in percent. A bank's cells take about 37% of its
# channel's rows.
export BANK_CHANNEL_DENSITY = 40
# Hard blockage beside the keep-out during global placement, in um: more than the widest scan flop (16.8 um).
export KEEP_OUT_PLACE_MARGIN = 20
# Timing-driven placement aborts on this design inside its rebuffering (an OpenSTA assertion in findRequireds),
# so global placement is driven by wire length and timing repair follows after it.
export GPL_TIMING_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/hold_regions.tcl
