# SLOW CORNER
if {![llength $::env(SLOW_LIB_FILES)]} {
  error "SLOW_LIB_FILES is empty"
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BANK_SLACK_ODB)
read_sdc [file join [file dirname [file normalize [info script]]] .. sdc func.sdc]

# PARASITICS
set spef ""
if {[info exists ::env(BANK_SLACK_SPEF)]} {
  set spef $::env(BANK_SLACK_SPEF)
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "SPEF $spef not readable"
  }
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  estimate_parasitics -placement
  set parasitics "no SPEF, wires estimated from placement"
}

# A SPEF whose net names do not match the database is read without an error, so its coverage is checked here.
# A driver whose net has no load (a dummy load on a clock leaf, an unused macro output) carries no timing, so only
# drivers with a load pin or an output port on their net count.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "parasitic annotation report not understood: $annotation"
}
set names {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    lappend names $name
  }
}
if {[llength $names] != $listed} {
  error "parasitic annotation report lists [llength $names] drivers, not $listed"
}
set unannotated 0
foreach name $names {
  # The report prints some names with their brackets escaped and some without.
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] || [llength $ports]} {
    incr unannotated
  }
}
set nets [llength [get_nets -hierarchical *]]
puts "Unannotated drivers with a load: $unannotated of $nets nets ($listed listed in all)"
if {$unannotated > $nets / 100} {
  error "more than 1% of the nets carry no parasitics"
}

# CLOCKS
# A database without a clock tree is timed with BANK_SLACK_CLOCKS=ideal, because its unbuffered clock nets
# would swamp every path.
set clocks propagated
if {[info exists ::env(BANK_SLACK_CLOCKS)]} {
  set clocks $::env(BANK_SLACK_CLOCKS)
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  error "BANK_SLACK_CLOCKS must be propagated or ideal, not $clocks"
}

# PATH SETS
set lanes {}
for {set lane 0} {[llength [get_cells -quiet u_core/g_lane?$lane?.u_lane/e4_valid*]]} {incr lane} {
  lappend lanes $lane
}
if {![llength $lanes]} {
  error "no lane data register found"
}
set banks {0 1 2 3}

proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    error "no cell matches $pattern"
  }
  return $found
}

proc pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} {
    error "no pin matches $pattern"
  }
  return $found
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc without {objects removed} {
  set gone [dict create]
  foreach name [names $removed] {
    dict set gone $name 1
  }
  set kept {}
  foreach object $objects {
    if {![dict exists $gone [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}

proc startpoints {to} {
  return [get_fanin -to $to -startpoints_only -flat -trace_arcs enabled]
}

# A register input that no startpoint drives holds a constant (a tie cell, or a mode port under case analysis).
# It is left out of every column and named below the tables.
set constant {}

proc driven {to} {
  global constant
  set kept {}
  foreach pin $to {
    if {[llength [without [startpoints $pin] $pin]]} {
      lappend kept $pin
    } elseif {[lsearch -exact $constant [get_full_name $pin]] < 0} {
      lappend constant [get_full_name $pin]
    }
  }
  return $kept
}

# The e4 valid, bank, slot, generation and demand bits come from the lane's own grant pipeline, so only the
# data and stamp of the lane data register are reached from the bank.
set lane_data {}
foreach lane $lanes {
  foreach field {data stamp} {
    lappend lane_data {*}[pins u_core/g_lane?$lane?.u_lane/e4_$field*/D]
  }
}
set lane_data [driven $lane_data]
set lane_counts [driven [pins u_core/g_lane?*?.u_lane/outstanding*/D]]

# WORST PATH PER SET
# Each endpoint keeps its worst path from the given startpoints. Every listed endpoint must be reached and
# every listed startpoint must feed one of them, so a list that is too short or too long stops the run.
set results {}

proc unit {start} {
  if {[regexp {^u_core/g_lane\[(\d+)\]\.u_lane/request_} $start -> lane]} {
    return "lane $lane"
  } elseif {[string match u_core/u_decoder/* $start]} {
    return "node write"
  } elseif {[string match u_core/u_xbar/* $start]} {
    return crossbar
  }
  return ""
}

proc measure {bank column from to} {
  global results
  if {![llength $from] || ![llength $to]} {
    error "bank $bank $column: [llength $from] startpoints, [llength $to] endpoints"
  }

  set idle [names [without $from [get_cells -of_objects [startpoints $to]]]]
  if {[llength $idle]} {
    error "bank $bank $column: [llength $idle] listed startpoints feed no listed endpoint, [lrange $idle 0 4]"
  }

  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1000000 \
    -endpoint_path_count 1]
  set ends [lmap path $paths {get_property $path endpoint}]
  set missed [names [without $to $ends]]
  if {[llength $missed]} {
    error "bank $bank $column: [llength $missed] of [llength $to] listed endpoints not reached, [lrange $missed 0 4]"
  }

  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set reached [llength [lsort -unique [names $ends]]]
  dict set results $bank $column [dict create slack [get_property $worst slack] reached $reached \
    listed [llength $to] starts [llength $from] unit [unit $start] start $start \
    end [get_full_name [get_property $worst endpoint]]]
}

foreach bank $banks {
  set node_bank u_core/g_bank?$bank?.u_bank
  set macros [cells $node_bank/*/macro]
  set access_register [driven [pins $node_bank/access_*/D]]

  # E0 TO E1
  # The grant matching couples every lane request register to every bank, and the node write feeds the same
  # logic, so the request path is taken from its whole fan-in, and once more from the lane registers in it.
  # The lanes never drive the write data (node write only) or the stamp (crossbar counter).
  set request_starts [get_cells -of_objects [startpoints $access_register]]
  set lane_starts {}
  foreach start $request_starts {
    set name [get_full_name $start]
    if {[unit $name] eq ""} {
      error "bank $bank request: startpoint $name is outside the lane requests, the decoder and the crossbar"
    } elseif {[string match lane* [unit $name]]} {
      lappend lane_starts $start
    }
  }
  measure $bank request $request_starts $access_register
  set lane_fields [without $access_register [pins $node_bank/access_data*/D]]
  set lane_fields [without $lane_fields [pins $node_bank/access_stamp*/D]]
  measure $bank lanes $lane_starts $lane_fields

  # E1 TO E2
  set sram_inputs [pins $node_bank/*/macro/A_ADDR*]
  foreach pin {A_DIN* A_MEN A_WEN A_REN} {
    lappend sram_inputs {*}[pins $node_bank/*/macro/$pin]
  }
  lappend sram_inputs {*}[pins $node_bank/read_*/D]
  measure $bank sram_input [cells $node_bank/access_*] [driven $sram_inputs]

  # E2 TO E3
  measure $bank sram_read $macros [driven [pins $node_bank/return_data*/D]]

  # E3 TO E4
  # The data and stamp go to every lane data register, the valid bit and lane number only to the count of
  # reads in flight.
  set return_data [cells $node_bank/return_data*]
  lappend return_data {*}[cells $node_bank/return_stamp*]
  measure $bank return $return_data $lane_data
  set return_tag [cells $node_bank/return_valid*]
  lappend return_tag {*}[cells $node_bank/return_lane*]
  measure $bank return_tag $return_tag $lane_counts
}

# TABLES
set columns {request lanes sram_input sram_read return return_tag}
set titles {Request "Lanes only" "SRAM input" "SRAM read" Return "Return tag"}
set table_file $::env(BANK_SLACK_FILE)
set csv_file [file rootname $table_file].csv
if {[info exists ::env(BANK_SLACK_CSV)]} {
  set csv_file $::env(BANK_SLACK_CSV)
}

set slack_rows [list [list Bank {*}[lreplace $titles 1 0 From]]]
set count_rows [list [list Bank {*}$titles]]
set csv [open $csv_file w]
puts $csv "bank,path,slack_ns,endpoints_reached,endpoints_listed,startpoints_listed,startpoint,endpoint"
set negative {}
foreach bank $banks {
  set slacks {}
  set counts {}
  foreach column $columns title $titles {
    set result [dict get $results $bank $column]
    set slack [dict get $result slack]
    lappend slacks [format %.3f $slack]
    lappend counts "[dict get $result reached]/[dict get $result listed]"
    if {$slack <= 0} {
      lappend negative [format "bank %d %s %.3f" $bank $title $slack]
    }
    puts $csv [format "%d,%s,%.3f,%d,%d,%d,%s,%s" $bank $column $slack [dict get $result reached] \
      [dict get $result listed] [dict get $result starts] [dict get $result start] [dict get $result end]]
  }
  lappend slack_rows [list $bank {*}[lreplace $slacks 1 0 [dict get $results $bank request unit]]]
  lappend count_rows [list $bank {*}$counts]
}
close $csv

proc table {caption rows} {
  set widths {}
  foreach cell [lindex $rows 0] {
    lappend widths 0
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list ".. table:: $caption" ""]
  lappend lines "   $rule"
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines "   [string trimright [join $cells " "]]"
    if {$row eq [lindex $rows 0]} {
      lappend lines "   $rule"
    }
  }
  lappend lines "   $rule" ""
  return [join $lines \n]
}

set text [table "Slow-corner setup slack (ns) by bank, $parasitics, $clocks clocks, [file tail $::env(BANK_SLACK_ODB)]" \
  $slack_rows]
append text \n [table "Endpoints reached out of endpoints listed" $count_rows]
if {[llength $negative]} {
  append text \n "Slack is not positive on [join $negative ", "]." \n
} else {
  append text \n "Every slack in the table is positive." \n
}
if {[llength $constant]} {
  append text \n "No startpoint drives these register inputs, so no column lists them:" \n\n
  foreach pin [lsort -dictionary $constant] {
    append text "- ``$pin``" \n
  }
}
set report [open $table_file w]
puts -nonewline $report $text
close $report
puts $text
puts "Table in $table_file, paths in $csv_file"
