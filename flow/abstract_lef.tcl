# Supply pins and obstructions of the abstract, sourced by flow/handoff.tcl

# write_abstract_lef gives the supplies on M9 only and obstructs every layer,
# implants and the supply straps included. So its supply pins and obstructions
# are replaced: the M8 and M9 straps become the pins, and M1 to M7 are obstructed.
set raw_lef [file join $target $design.raw.lef]
set handle [open $raw_lef]
set lines [split [read $handle] "\n"]
close $handle

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# Supply pins: M8 and M9 straps of each net
set supply_lines {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $power_layers} {
        continue
      }
      dict lappend shapes $layer [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
    }
  }
  foreach layer $power_layers {
    if {![dict exists $shapes $layer]} {
      error "abstract: $net_name has no strap on $layer"
    }
  }
  lappend supply_lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $power_layers {
    lappend supply_lines "      LAYER $layer ;"
    foreach rect [lsort -real -index 1 [lsort -real -index 0 [lsort -unique [dict get $shapes $layer]]]] {
      lappend supply_lines "        RECT  [join $rect { }] ;"
    }
  }
  lappend supply_lines "    END" "  END $net_name"
}

# Obstructions: the die on every signal layer
set die [$block getDieArea]
set die_rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstruction_lines [list "  OBS"]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set first [lsearch $routing_layers M1]
set last [lsearch $routing_layers $signal_layer_max]
foreach layer [lrange $routing_layers $first $last] {
  lappend obstruction_lines "    LAYER $layer ;" "     RECT  $die_rect ;"
}
lappend obstruction_lines "  END"

# The tool's own supply pins and obstructions are replaced
set output {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[string trimright $line] eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)\s*$} $line -> name]} {
    set skip "  END $name"
    continue
  }
  if {[string trimright $line] eq "  OBS"} {
    set skip "  END"
    continue
  }
  if {[string trimright $line] eq "END $design"} {
    lappend output {*}$supply_lines {*}$obstruction_lines
  }
  lappend output $line
}
if {[lsearch -exact $output "  PIN VDD"] < 0} {
  error "abstract: [file tail $raw_lef] has no END $design line"
}

set handle [open [file join $target $design.lef] w]
puts -nonewline $handle [join $output "\n"]
close $handle
file delete $raw_lef
