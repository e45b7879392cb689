# CLOCK CELLS
# The capture branch is rooted at a kit buffer placed in the RTL. Buffer removal after synthesis would take it
# out and hang the capture registers on the link clock tree, so it is kept.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_8" && [string match */buffer [$inst getName]]} {
    $inst setDoNotTouch 1
    puts "Kept clock buffer [$inst getName]"
  }
}
