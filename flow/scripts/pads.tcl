# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PAD LIST
# A signal pad is found through its port, a supply pad by its instance name.
set block [ord::get_db_block]
set pads {}
set file [open $::env(PAD_LIST)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] edge slot span kind pad cell lead
  if {$kind in {core_supply io_supply}} {
    set inst [$block findInst $pad]
  } else {
    set inst NULL
    foreach iterm [[[$block findBTerm $pad] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $cell} {
        set inst [$iterm getInst]
      }
    }
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    utl::error FLW 1 "Pad list: no $cell for $pad."
  }
  dict lappend pads $edge [list $slot $span [$inst getName]]
}
close $file

# PAD PLACEMENT
# Pads are spread evenly along each edge in list order. On the north and east edges the span that faces the
# keep-out takes only the pads listed for it, so that no signal wire has to cross the keep-out.
set die [$block getDieArea]
set die_size [ord::dbu_to_microns [$die dx]]
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end [expr {$die_size - $row_start}]
set keep_out_start [expr {$row_end - $::env(KEEP_OUT_SIZE)}]
set pad_width 80
dict for {edge entries} $pads {
  set spans [dict create open {} keep_out {}]
  foreach entry [lsort -integer -index 0 $entries] {
    dict lappend spans [lindex $entry 1] [lindex $entry 2]
  }
  set limits [dict create open [list $row_start $row_end]]
  if {$edge in {north east}} {
    dict set limits open [list $row_start $keep_out_start]
    dict set limits keep_out [list $keep_out_start $row_end]
  }
  dict for {span names} $spans {
    if {![llength $names]} {
      continue
    }
    lassign [dict get $limits $span] start end
    set pitch [expr {($end - $start) / double([llength $names])}]
    if {$pitch < $pad_width} {
      utl::error FLW 2 "Pad list: [llength $names] pads do not fit the $span span of the $edge edge."
    }
    set index 0
    foreach name $names {
      set location [expr {round($start + $index * $pitch + ($pitch - $pad_width) / 2)}]
      place_pad -row IO_[string toupper $edge] -location $location $name
      incr index
    }
  }
}

# FILL, BOND PADS AND PORTS
# The bond pads carry the ports, one pin each, since the router takes no port with two pins (DRT-0302).
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows
