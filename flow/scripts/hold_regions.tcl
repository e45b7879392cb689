# REGION CELLS
# The placement improver that follows legalization ignores regions and moved capture registers out of theirs
# (DPL-0008), so the cells of each region are legalized first and then fixed where they stand.
detailed_placement
set fixed 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Fixed $fixed region cells"
