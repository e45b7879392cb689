export DESIGN_NAME = twe_chip
export DESIGN_NICKNAME = twe_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# VIEWS
SRAM_1P := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef \
                         $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds \
                        $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds

# The pad Liberty files are the kit's, as sign-off reads them, and the macros run at -55 C in their fast view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_DIR)/rtl/twe_pkg.sv \
                       $(filter-out %/twe_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
# The generic ABC pass inside Yosys's synth maps each module for area before the library mapping and turns the
# Kogge-Stone adders of non-critical modules into ripple carries (about 30 gates in the opening test's subtract),
# which the library mapping cannot undo. It is skipped, so the prefix adders reach the library mapping intact.
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8474
export DONT_USE_CELLS = sg13g2_IOPad*

# CONSTRAINTS
export FLOW_SDC_DIR = $(FLOW_DIR)/sdc
export SDC_FILE = $(FLOW_SDC_DIR)/flow.sdc

# FLOORPLAN
# Die and core give 52% of cells and macros over the core less the keep-out at placement. The core is a whole
# number of rows and sites.
export DIE_AREA = 0 0 2950 2950
export CORE_AREA = 360.00 362.88 2589.60 2589.30
export KEEP_OUT_SIZE = 350
export BANK_CHANNEL = 100
export PIN_SIDE_HALO = 10
export MACRO_HALO = 40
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan.tcl

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/regions.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/region_groups.tcl
# The capture branch region is an 80 um square at the in_clk pad, about a fifth filled by its 20 cells.
export CAPTURE_REGION_SIZE = 80
export PLACE_DENSITY = 0.60
# Timing-driven placement aborts on this design inside its rebuffering (an OpenSTA assertion in findRequireds),
# so global placement is driven by wire length and timing repair follows after it.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
