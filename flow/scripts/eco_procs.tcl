# CELLS AS ROUTED
# Master, origin and placement status of a cell.
proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]
}

# The timer's own commands give seconds.
proc eco_slack_ns {command min_max} {
  expr {[sta::$command $min_max] * 1e9}
}

# The largest size of the same cell up to 8, for example sg13g2_buf_1 to sg13g2_buf_8.
proc eco_larger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [$master getName] -> family size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}(\[0-9\]+)\$" [$candidate getName] -> candidate_size]
          && $candidate_size > $size && $candidate_size <= 8} {
        set best $candidate
        set size $candidate_size
      }
    }
  }
  return $best
}

# DRIVER BUFFERS
# Gates of one size whose output has less setup slack than slack_limit and drives more than load_limit.
proc eco_weak_drivers {slack_limit load_limit scene} {
  set drivers [dict create]
  set kinds [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
      dict set kinds $name [expr {!([$master isBlock] || [$master isPad] || [eco_larger_master $master] ne ""
        || [regexp {^sg13g2_(buf_|inv_|s?df|dll|dlh|s?lgcp|sighold|tie)} $name])}]
    }
    if {![dict get $kinds $name] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $slack_limit} {
      continue
    }
    if {[sta::Net_capacitance [sta::Pin_net $pin] $scene max] > $load_limit} {
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}

proc eco_buffer_driver {inst master name} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return 0
  }
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set gate_net [odb::dbNet_create $block ${name}_in]
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# ANTENNA MARGIN
# Gate pins of the check's verbose report whose ratio on some layer lies within margin percent of its limit,
# each with its net, its share of the limit and the layer.
proc eco_antenna_margin_pins {report margin} {
  set pins [dict create]
  set stream [open $report]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    switch -glob -- $line {
      "" {
      }
      "Required ratio: *" {
        set required [lindex $line 2]
        if {$ratio eq "" || ![string is double -strict $required]} {
          error "antenna report $report line $number not understood: $line"
        }
        if {$required > 0 && $ratio > $required * (1.0 - $margin / 100.0)} {
          set share [expr {$ratio / $required}]
          if {![dict exists $pins $pin] || $share > [lindex [dict get $pins $pin] 1]} {
            dict set pins $pin [list $net $share $layer]
          }
        }
        set ratio ""
      }
      "Partial area ratio: *" - "Cumulative area ratio: *" - "Partial side area ratio: *" -
      "Cumulative side area ratio: *" {
        set ratio [lindex $line end]
        if {![string is double -strict $ratio]} {
          error "antenna report $report line $number not understood: $line"
        }
      }
      "Layer: *" {
        set layer [lindex $line 1]
      }
      "Pin: *" {
        set pin [lindex [split [regsub -all { +} $line " "] " "] 1]
      }
      "Net: *" {
        set net [string range $line 5 end]
      }
      default {
        error "antenna report $report line $number not understood: $line"
      }
    }
  }
  close $stream
  if {$number == 0} {
    error "antenna report $report is empty"
  }
  return $pins
}

proc eco_find_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "antenna report names pin $name, whose cell the database does not hold"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "antenna report names pin $name, which the database does not hold"
  }
  return $iterm
}

# PLACEMENT OF WHAT CHANGED
# Every cell that was placed before stays where it is, apart from those in freed, so that legalisation moves only
# new and resized cells and the freed ones. Returns the new and resized cells.
proc eco_place_changed {before {freed {}}} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && $name ni $freed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Signal and clock nets of every new, resized or moved cell.
proc eco_changed_nets {before} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# The nets lose their wires and are routed again, globally and then in detail. Returns the detailed router's
# options, which the antenna rounds reuse.
proc eco_route_nets {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/$drc_report -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  return $route_args
}

# Rounds of diodes beside the pins within the margin, each followed by routing of the diodes' nets, until the
# report finds none. Returns the number of diodes.
proc eco_antenna_margin_rounds {prefix report margin rounds route_args} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_ANTENNA_DIODE)]
  if {$master eq "NULL"} {
    utl::error FLW 87 "No cell $::env(ECO_ANTENNA_DIODE)."
  }
  set diodes 0
  for {set round 1} {$round <= $rounds} {incr round} {
    check_antennas -verbose -report_file $report
    set pins [eco_antenna_margin_pins $report $margin]
    puts "ECO: antenna margin round $round, [dict size $pins] pins within $margin% of their limit"
    if {![dict size $pins]} {
      break
    }
    global_route -start_incremental
    set new {}
    set nets [dict create]
    dict for {name info} $pins {
      lassign $info net_name share layer
      set iterm [eco_find_iterm $name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "antenna report names pin $name, which has no net"
      }
      set diode [odb::dbInst_create $block $master ${prefix}_$diodes]
      [$diode findITerm A] connect $net
      set box [$iterm getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      lappend new $diode
      dict set nets [$net getName] $net
      incr diodes
      puts [format "ECO: diode beside %s, %.3f of its limit on %s" $name $share $layer]
    }

    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement

    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
  }
  return $diodes
}

# Diodes for the antenna misses of the rerouted nets, in the rounds of detailed routing, then fill and the
# final antenna reports.
proc eco_repair_and_fill {stem ratio_report route_args} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  puts "ECO: $rounds antenna rounds"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  check_antennas -verbose -report_file $ratio_report
  set pins [eco_antenna_margin_pins $ratio_report $::env(ECO_ANTENNA_MARGIN)]
  puts "ECO: [dict size $pins] pins within $::env(ECO_ANTENNA_MARGIN)% of their antenna limit in the end"
}
