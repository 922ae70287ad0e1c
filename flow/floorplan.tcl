# Floorplan: scan flops, outline from the synthesized area, macros, pins, taps
source flow/openroad.tcl
source flow/scan.tcl

read_libraries
read_verilog [file join $out_dir 1_synth.v]
link_design $design
read_constraints
set faults [check_constraints 0]

# ABC's fanout buffers are chains of small buffers that placement cannot
# undo, so they go now and repair buffers the nets once cells have places.
remove_buffers

# Scan flops
set swapped [replace_scan_flops scan_en]
puts "scan flops: $swapped"

# Placement helpers for the block's floorplan file
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master in name order, so that g_bank[10] follows g_bank[9]
proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $units}] [expr {double([$cell getHeight]) / $units}]]
}

# x and y in um from the core's lower-left corner
proc place_in_core {inst x y orientation} {
  global core_x0 core_y0
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc soft_blockage {x0 y0 x1 y1} {
  global core_x0 core_y0
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um [expr {$core_x0 + $x0}]] [um [expr {$core_y0 + $y0}]] \
    [um [expr {$core_x0 + $x1}]] [um [expr {$core_y0 + $y1}]]]
  $blockage setSoft
}

proc cell_area {filter} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[{*}$filter $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

proc is_macro {master} {
  return [$master isBlock]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock]}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

# Outline, 2:1 with the long side west to east
proc build_floorplan {} {
  global core_x0 core_y0 core_width core_height core_margin platform_dir
  global tap_cell tap_distance macro_halo
  set core_x0 $core_margin
  set core_y0 $core_margin
  set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
  set core [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  source [file join $platform_dir openRoad make_tracks.tcl]

  source flow/lory_bfd/floorplan.tcl

  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  return [expr {[cell_area is_tap] / ($core_width * $core_height)}]
}

set standard_area [cell_area is_standard_cell]
set macro_area [cell_area is_macro]
set tap_share [build_floorplan]
set utilization [expr {($standard_area + $macro_area) / ($core_width * $core_height) + $tap_share}]

# Port buffers
# Every port gets a buffer of its own, kept beside its pin by the placement
# stage, so that the block's port timing does not depend on the top's wiring.
# Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

set handle [open [file join $report_dir floorplan.txt] w]
puts $handle [format "core %.3f x %.3f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $handle [format "standard cells %.1f um2, macros %.1f um2, taps %.2f%%" $standard_area $macro_area [expr {100 * $tap_share}]]
puts $handle [format "utilization %.2f%%" [expr {100 * $utilization}]]
puts $handle "scan flops $swapped"
close $handle
puts [format "core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height [expr {100 * $utilization}]]

stop_on_faults floorplan [concat $faults [check_macros]]
save_stage 2_floorplan
