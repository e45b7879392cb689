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

# CONSTRAINTS
export FLOW_SDC_DIR = $(FLOW_DIR)/sdc
export SDC_FILE = $(FLOW_SDC_DIR)/flow.sdc

# STAGES
include $(FLOW_DIR)/settings/synth.mk
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk
include $(FLOW_DIR)/settings/finish.mk
