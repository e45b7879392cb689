# NORTH-EAST KEEP-OUT
# The square starts at the inside corner of the pad ring and is reserved for the process and temperature monitor:
# no cell, no macro and no signal wire on Metal1 to Metal5.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set pad_ring_inside [ord::microns_to_dbu [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]]
set keep_out_size [ord::microns_to_dbu $::env(KEEP_OUT_SIZE)]
set x2 [expr {[$die xMax] - $pad_ring_inside}]
set y2 [expr {[$die yMax] - $pad_ring_inside}]
set x1 [expr {$x2 - $keep_out_size}]
set y1 [expr {$y2 - $keep_out_size}]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts "Keep-out [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]"

# SCAN REPLACEMENT
# Flops become scan flops now, since scan_replace fails on IHP once the power grid is built. The chains are
# stitched by location after placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace
