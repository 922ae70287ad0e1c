# Procedures shared by the ECO sessions (flow/eco_edit.tcl, flow/eco.tcl)
source flow/openroad.tcl

# Extracted parasitics, read once for each corner. A corner that gets no SPEF of
# its own falls back to estimated wires, and estimate_parasitics would replace
# the SPEF of both, so neither is used here.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report text of a command run in the caller's scope. with_output_to_variable
# runs its body in a scope of its own and hides its errors, so inside a
# procedure it returns nothing.
proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "eco: report failed: $message"
  }
  return $text
}

# Violating endpoints of one corner: count, worst and total slack in ps
proc violations {delay corner {below 0}} {
  set text [report_text {
    report_checks -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $below -format end -no_line_splits -digits 3
  }]
  set count 0
  set worst 0.0
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
      if {$slack >= $below} {
        continue
      }
      incr count
      if {$slack < 0} {
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
    }
  }
  return [list $count $worst $total]
}

proc check_violations {corner} {
  set text [report_text {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  }]
  set counts {slew 0 capacitance 0 fanout 0}
  set check ""
  foreach line [split $text "\n"] {
    regexp {^max (slew|capacitance|fanout)} $line -> check
    if {$check ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $check
    }
  }
  return $counts
}

proc eco_figures {} {
  lassign [violations max slow] setup_count setup_worst setup_total
  lassign [violations min fast] hold_count hold_worst hold_total
  lassign [violations min slow] slow_hold_count slow_hold_worst slow_hold_total
  set figures [dict create \
    "setup WNS at SS (ps)" [format %.1f $setup_worst] \
    "setup TNS at SS (ps)" [format %.1f $setup_total] \
    "setup endpoints failing at SS" $setup_count \
    "hold WNS at FF (ps)" [format %.1f $hold_worst] \
    "hold TNS at FF (ps)" [format %.1f $hold_total] \
    "hold endpoints failing at FF" $hold_count \
    "hold endpoints failing at SS" $slow_hold_count]
  foreach corner {slow fast} name {SS FF} {
    dict for {check count} [check_violations $corner] {
      dict set figures "max $check violations at $name" $count
    }
  }
  dict set figures "standard cells" [llength [[ord::get_db_block] getInsts]]
  return $figures
}

# Master, origin and orientation of every cell, and the pins of every signal net
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Hold endpoints that repair_timing left (RSZ-0064) get a delay cell before the
# pin, where the slow corner leaves setup room for it.
proc mend_hold {cell setup_room limit} {
  set block [ord::get_db_block]
  set added 0
  set text [report_text {
    report_checks -path_delay min -scenes fast -group_path_count $limit -endpoint_path_count 1 \
      -slack_max 0 -format end -no_line_splits
  }]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s.*\(VIOLATED\)} $line -> endpoint]} {
      continue
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_room} {
      puts "eco: $endpoint left, setup slack [format %.1f $setup_slack] ps"
      continue
    }
    set name eco_hold_$added
    while {[$block findInst $name] ne "NULL"} {
      set name eco_hold_[incr added]
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    puts "eco: $name before $endpoint"
    incr added
  }
  return $added
}

# Hold misses mended by flavour. The launch flop and the cells of each failing
# path at FF or SS go to the next slower flavour wherever the setup slack through
# them keeps the given room at SS. Flavours share footprints and pins, so no
# cell moves and no wire changes, and the parasitics stay valid.
proc repair_hold_by_flavour {steps setup_room rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set chosen {}
    # Path objects last only until the next search, so each corner's paths are
    # read before the next corner is searched.
    foreach scene {fast slow} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 10000 \
        -endpoint_path_count 1] {
        set path [$path_end path]
        set start [get_full_name [[$path start_path] pin]]
        set endpoint [get_full_name [$path_end pin]]
        foreach pin [$path pins] {
          set name [get_full_name $pin]
          set iterm [sta::sta_to_db_pin $pin]
          if {$name ne $endpoint && $iterm ne "NULL"} {
            dict set chosen [$iterm getInst] 1
          }
          if {$name eq $start} {
            break
          }
        }
      }
    }
    set swapped 0
    dict for {inst unused} $chosen {
      set master [$inst getMaster]
      set slower [clock_slower_master $master $steps]
      if {$slower eq ""} {
        continue
      }
      set room 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]] slack_max]
          if {$slack ne "" && abs($slack) < 1e6} {
            set room [expr {min($room, $slack)}]
          }
        }
      }
      if {$room < $setup_room} {
        continue
      }
      $inst swapMaster $slower
      incr swapped
    }
    puts "eco: hold round $round, [dict size $chosen] cells on failing paths, $swapped slowed"
    incr total $swapped
    if {!$swapped} {
      break
    }
  }
  return $total
}

# Slew misses mended by flavour: the driver of each net with a pin over its
# limit goes to the next faster flavour, which drives harder on the same
# footprint and pins.
proc repair_slew_by_flavour {steps corner rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set text [report_text {
      report_check_types -scenes $corner -max_slew -violators -no_line_splits
    }]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      dict set drivers [[$net getFirstOutput] getInst] 1
    }
    set swapped 0
    dict for {inst unused} $drivers {
      set faster [clock_slower_master [$inst getMaster] $steps]
      if {$faster ne ""} {
        $inst swapMaster $faster
        incr swapped
      }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers of nets over the limit, $swapped made faster"
    incr total $swapped
    if {!$swapped} {
      break
    }
  }
  return $total
}

# Nets named in the router's DRT-1231 lines, by net name or by instance pin
proc nets_without_access {log} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;()'"]+} $line] {
      set word [string trimright $word .:]
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set slash [string last / $word]
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$slash > 0 && $inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && $net ne "" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}

proc route_once {options} {
  set ::route_status [catch {detailed_route {*}$options} ::route_message]
}

# Detailed route. A stop on a pin without access point (DRT-1231) names nets
# that the changes did not touch, so their wires go as well and the route runs again.
proc eco_detailed_route {options log attempts} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    tee -file $log.$attempt [list route_once $options]
    if {!$::route_status} {
      return
    }
    set nets [nets_without_access $log.$attempt]
    if {![llength $nets]} {
      error "eco: detailed route failed: $::route_message"
    }
    foreach net $nets {
      destroy_wire $net
      puts "eco: wire of [$net getName] destroyed after DRT-1231"
    }
  }
  error "eco: detailed route failed $attempts times: $::route_message"
}
