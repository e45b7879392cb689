# PARASITICS OF THE FIRST ECO PASS
# Extracts 5_5_eco.odb for the second pass, as eco_extract.tcl does 5_route.odb for the first, with the same
# corner copies (maximum RC at slow, minimum RC at fast). The database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_5_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef

proc write_corner_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $output "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    utl::error FLW 79 "No line *C_UNIT 1 PF in the header of $source."
  }
  fcopy $input $output
  close $input
  close $output
}
write_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef $::env(RESULTS_DIR)/5_5_eco_slow.spef 1.12
write_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef $::env(RESULTS_DIR)/5_5_eco_fast.spef 0.88
