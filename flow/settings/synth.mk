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
