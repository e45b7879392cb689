source $::env(FLOW_SDC_DIR)/func.sdc

# FLOW ONLY
# The flow leaves scan_en free, so that the shift paths between flops get hold repair at the core clock.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 4.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
