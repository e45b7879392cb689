# MACRO PIN DIODES
# The macros' LEF views give no antenna figures for the metal and gates inside them, so a net across a macro's
# edge can break the kit's antenna rule in the GDS while the router's check passes. The kit's deck, read so that
# a diode or driver counts only from the metal that joins it, found a bank address net at 232 against 200 on
# Metal3 with no diode on it. Every macro input pin, and every gate pin that a macro output drives, therefore gets
# a diode of its own beside it, before global routing so that the router joins it on the lower metals.
#
# A diode is named after its pin. A pin whose net holds no diode of that name (a buffer put in front of a macro
# pin since, for example) gets a new one, so the later passes can call this again. Supply and constant pins are
# not judged. Returns the new diodes, placed beside their pins but not yet legalized.
proc macro_diodes {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 90 "No cell $master_name."
  }

  # Pins to protect
  set pins {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend pins $iterm
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink_master isBlock] || [$sink_master getName] eq $master_name} {
            continue
          }
          if {[[$sink getMTerm] getIoType] eq "INPUT"} {
            lappend pins $sink
          }
        }
      }
    }
  }
  if {!$macros} {
    utl::error FLW 91 "No macro in the design."
  }

  # One diode for each pin
  set new {}
  set kept 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set base [string map {/ _ . _ [ _ ] _ \\ {}} "antenna_[$inst getName]_[[$iterm getMTerm] getName]"]
    set found 0
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[[[$other getInst] getMaster] getName] eq $master_name && ($name eq $base || [string match ${base}_* $name])} {
        set found 1
        break
      }
    }
    if {$found} {
      incr kept
      continue
    }
    set name $base
    set suffix 0
    while {[$block findInst $name] ne "NULL"} {
      set name ${base}_[incr suffix]
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend new $diode
  }
  puts "Macro pin diodes: [llength $pins] pins of $macros macros, $kept with their diode, [llength $new] new"
  return $new
}
