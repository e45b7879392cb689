# GLOBAL ROUTING CAPACITY
# The same flat adjustment as at placement outside the register channels. Heavier derating of Metal2 and Metal3
# (0.65 and 0.5) left no track in the tiles between the core and the pad pins.
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# REGISTER CHANNELS
# Each bank's read data leaves its channel and its write data enters it along the channel, so the horizontal
# layers there carry about 300 straight wires through a 100 um opening and overflowed at the flat adjustment.
# Straight runs need little of the detailed router's reserve, so the channels and 40 um beyond each end are
# derated less.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reach [expr {40 * $unit}]
set channels 0
foreach low [$block getInsts] {
  if {![string match */low_half/macro [$low getName]]} {
    continue
  }
  set high [$block findInst [string map {low_half high_half} [$low getName]]]
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  set x1 [expr {([$low_box xMin] - $reach) / double($unit)}]
  set x2 [expr {([$low_box xMax] + $reach) / double($unit)}]
  set y1 [expr {[$low_box yMax] / double($unit)}]
  set y2 [expr {[$high_box yMin] / double($unit)}]
  foreach layer {Metal3 Metal5} {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 0.1
  }
  incr channels
}
if {$channels != 5} {
  utl::error FLW 70 "Found $channels register channels, expected 5."
}
puts "Register channels derated less: $channels"
