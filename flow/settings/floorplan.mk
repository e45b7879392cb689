# FLOORPLAN
# Die and core give 52% of cells and macros over the core less the keep-out at placement. The core is a whole
# number of rows and sites.
export DIE_AREA = 0 0 2950 2950
export CORE_AREA = 360.00 362.88 2589.60 2589.30
export KEEP_OUT_SIZE = 350
export BANK_CHANNEL = 100
export PIN_SIDE_HALO = 10
export MACRO_HALO = 40
# Free rows between the core edge and the macros that face the output link pads, for the output registers, their
# clock and the wires along the edge: 60 um less the 10 um halo on that side.
export OUTPUT_STRIP = 60
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/keep_clock_cells.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pads.tcl
export PAD_LIST = $(FLOW_DIR)/pads.csv
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# SCAN
export SCAN_CHAINS = 4
