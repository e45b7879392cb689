# GLOBAL ROUTING CAPACITY
# Each bank's read data leaves its register channel and its write data enters it along the channel, so the
# horizontal layers carry about 300 straight wires through the 80 um between the halos, and they overflowed at
# the placement's flat adjustment of 0.3. The horizontal layers are therefore derated less. Heavier derating of
# Metal2 (0.65) left no track in the tiles between the core and the pad pins.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.15

# INCREMENTAL ROUTES
# The flow's incremental reroutes after repair do not pass -allow_congestion, and they stop on the overflow that
# the first route was allowed to leave (GRT-0116), so the flag is added to every incremental end.
rename global_route stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  stock_global_route {*}$args
}

# MACRO PIN DIODES
# Placed before the first global route (macro_diodes.tcl). Only the diodes are legalized; every other cell stays
# where the clock tree stage left it. The in_ready register still overlaps its neighbour here, which the ECO
# stage frees, so the placement check comes there.
source [file join [file dirname [info script]] macro_diodes.tcl]
set macro_block [ord::get_db_block]
set macro_new [dict create]
foreach diode [macro_diodes $::env(MACRO_DIODE)] {
  dict set macro_new [$diode getName] 1
}
set macro_held {}
foreach inst [$macro_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $macro_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend macro_held $inst
  }
}
detailed_placement
foreach inst $macro_held {
  $inst setPlacementStatus PLACED
}
global_connect
