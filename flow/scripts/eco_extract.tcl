# PARASITICS OF AN ECO PASS
# Extracts ECO_EXTRACT_STEM.odb (5_route for the first pass, 5_5_eco for the second) with the platform's rules and
# writes its SPEF beside it. The database is not written: extraction drops the router's patches from the database
# it runs on.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ECO_EXTRACT_STEM)
load_design $stem.odb $stem.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef

# CORNER PARASITICS
# The rules give nominal wires. The slow corner is timed at maximum RC and the fast one at minimum RC, with 12%
# more and 12% less wire capacitance, so each corner gets a copy with its capacitance unit scaled.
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
write_corner_spef $::env(RESULTS_DIR)/$stem.spef $::env(RESULTS_DIR)/${stem}_slow.spef 1.12
write_corner_spef $::env(RESULTS_DIR)/$stem.spef $::env(RESULTS_DIR)/${stem}_fast.spef 0.88

# The first pass judges slew and capacitance at the slow corner with 10% more wire capacitance, since the nets
# that it routes again can come back longer.
write_corner_spef $::env(RESULTS_DIR)/$stem.spef $::env(RESULTS_DIR)/${stem}_margin.spef 1.232
