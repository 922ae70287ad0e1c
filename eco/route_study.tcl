# Incremental route study on a copy of the final database
source flow/openroad.tcl
source eco/eco_route.tcl

set_thread_count 4
load_stage 6_final
source flow/lory_bfd/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set block [ord::get_db_block]
set study_case $::env(STUDY_CASE)
set study_run $::env(STUDY_RUN)
set study_method [expr {[info exists ::env(STUDY_METHOD)] ? $::env(STUDY_METHOD) : "held"}]
set study_iterations [expr {[info exists ::env(STUDY_ITERATIONS)] ? $::env(STUDY_ITERATIONS) : 64}]

# Study area (um)
set area {135 55 155 70}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $area {expr {round($value * $dbu)}}] area_x0 area_y0 area_x1 area_y1

proc inside_area {iterm} {
  global area_x0 area_y0 area_x1 area_y1
  lassign [inst_pin_location $iterm] x y
  return [expr {$x >= $area_x0 && $x <= $area_x1 && $y >= $area_y0 && $y <= $area_y1}]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

global_route -start_incremental
set buffers {}

# Null change
# Nine short nets wholly inside the area and the net with a pin in it whose
# pins span the most lose their wires.
if {$study_case eq "null"} {
  set short {}
  set longest ""
  set longest_span 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount]} {
      continue
    }
    set iterms [$net getITerms]
    set inside 0
    set xs {}
    set ys {}
    foreach iterm $iterms {
      incr inside [inside_area $iterm]
      lassign [inst_pin_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$inside} {
      continue
    }
    if {$inside == [llength $iterms] && $inside >= 2 && $inside <= 5} {
      lappend short $net
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $longest_span} {
      set longest $net
      set longest_span $span
    }
  }
  set nets [concat [lrange [lsort -command by_name $short] 0 8] [list $longest]]
  puts "route_study: longest net [$longest getName], [expr {$longest_span / double($dbu)}] um"
}

# Small edit
# A buffer goes on each of ten nets driven from the area, on fill near the
# driver, with every existing cell locked.
if {$study_case eq "edit"} {
  set pins_before [eco_net_pins]
  set chosen {}
  foreach net [lsort -command by_name [$block getNets]] {
    if {[llength $chosen] == 10} {
      break
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount]} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads [expr {[$net getITermCount] - 1}]
    if {$driver ne "NULL" && $loads >= 1 && $loads <= 4 && [inside_area $driver]} {
      lappend chosen [list $net $driver]
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set index 0
  foreach pair $chosen {
    lassign $pair net driver
    set name eco_study_buffer_$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name $name \
      -net_name eco_study_net_$index
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [get_cells ${name}*]]
    lassign [inst_pin_location $driver] x y
    puts "route_study: [$net getName] buffered by [$buffer getName] at [eco_place_on_fill $buffer $x $y]"
    lappend buffers $buffer
    incr index
  }

  set fill_removed [eco_remove_fill_under $buffers]
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets [eco_changed_pin_nets $pins_before [eco_net_pins]]
  puts "route_study: [llength $buffers] buffers, $fill_removed fill cells replaced"
}

# Route
puts "route_study: nets [lmap net $nets {$net getName}]"
set drc_report [file join $report_dir ${study_run}_drc.rpt]
set options [list -droute_end_iter $study_iterations -drc_report_iter_step 1]
if {$study_method eq "plain"} {
  eco_route $nets $drc_report $options
} else {
  eco_route_held $nets $drc_report $options $buffers
}
write_db [file join $out_dir ${study_run}.odb]
