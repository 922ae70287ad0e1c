# Shared by the OpenROAD stages: libraries, databases, constraints and checks
source flow/common.tcl

set_thread_count $threads

proc read_libraries {} {
  global macros corner_slow corner_fast platform_dir
  source [file join $platform_dir liberty_suppressions.tcl]

  # The fast RVT view lacks a few XOR and half-adder arcs of the slow one, and
  # each SRAM has one view for both corners.
  suppress_message STA 1111
  suppress_message STA 1140
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }

  # Standard cells first, so that the SDC's units are the cells' ps and fF
  define_corners slow fast
  foreach corner {slow fast} name [list $corner_slow $corner_fast] {
    foreach file [liberty_files $name] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_liberty $macro]
    }
  }
}

proc load_stage {name} {
  global out_dir
  read_libraries
  read_db [file join $out_dir $name.odb]
}

proc save_stage {name} {
  global out_dir
  write_db [file join $out_dir $name.odb]
  write_verilog [file join $out_dir $name.v]
}

proc set_parasitics_estimate {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]

  # The platform has no resistance on M8 and M9, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# The function-mode SDC, with the test controls free so that shift paths are
# repaired too. Messages that the SDC produces are kept for check_constraints.
proc read_constraints {} {
  global sdc_func report_dir
  set ::flow_scan_free 1
  set log [file join $report_dir sdc_read.log]
  tee -file $log -quiet [list read_sdc $sdc_func]
  set handle [open $log]
  set ::sdc_messages [read $handle]
  close $handle

  # The tester holds both controls steady for several cycles around a capture, so
  # their own paths into the scan and gate enables get four core periods.
  global core_period
  set_max_delay [expr {4 * $core_period}] -from [get_ports {scan_en scan_mode}]
}

# Flow gates: a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply stops the stage. Before stitching, the
# scan inputs of the flops are open and left out.
proc check_constraints {{stitched 1}} {
  global report_dir
  set faults {}
  foreach line [split $::sdc_messages "\n"] {
    if {[regexp {not found|matches nothing|no matching|[Ww]arning} $line]} {
      lappend faults "SDC: $line"
    }
  }

  set report [file join $report_dir check_setup.txt]
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  set open_inputs 0
  foreach line [split $text "\n"] {
    if {!$stitched && [regexp {^\s+\S+/SI$} $line]} {
      incr open_inputs
      continue
    }
    if {[regexp {^Warning: There are (\d+) unconstrained endpoints} $line]} {
      continue
    }
    if {[string trim $line] ne ""} {
      lappend faults "check_setup: $line"
    }
  }
  if {$open_inputs} {
    puts "check_setup: $open_inputs scan inputs wait for stitching"
  }
  return $faults
}

proc check_macros {} {
  set faults {}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other box_other} $boxes {
      lassign $box_other x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "macro $name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  return $faults
}

proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  return $faults
}

proc stop_on_faults {stage faults} {
  global report_dir
  set report [file join $report_dir $stage.faults.txt]
  set handle [open $report w]
  puts $handle [join $faults "\n"]
  close $handle
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 30] {
      puts "FAULT: $fault"
    }
    error "$stage: [llength $faults] faults, see $report"
  }
}

proc report_stage_timing {stage} {
  global report_dir
  set report [file join $report_dir $stage.timing.txt]
  set handle [open $report w]
  puts $handle "$stage: worst setup paths at the slow corner, worst hold paths at the fast corner"
  close $handle
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
}

# Buffers that take or drive a port's net alone. The port's net is held, so that
# no repair removes the buffer or puts logic between it and the pin, while the
# buffer itself may be resized and the net on its far side buffered.
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [list $bterm $inst]
    }
  }
  return $found
}

proc hold_port_buffers {} {
  set buffers [port_buffers]
  foreach pair $buffers {
    [[lindex $pair 0] getNet] setDoNotTouch 1
  }
  return [llength $buffers]
}

proc inst_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
