# Lory-BFD macros and pins, in um from the core's lower-left corner
#
# The regions follow the first floorplan of the plan, drawn on a 228 um wide core
# and scaled to the synthesized one. Macros are found by their master, and each
# group in name order.

set scale [expr {$core_width / 228.0}]
set channel 12.0
set back_gap 6.0

# Pilot banks
# Four columns of a bank pair, bank 2p north and bank 2p+1 south in column p.
# Columns face each other in pairs across a pin channel (MY then R0 in the north
# row, R180 then MX in the south row), so every read port faces the middle band.
lassign [macro_size fakeram_256x64] bank_width bank_height
set banks [macro_instances fakeram_256x64]
set column_x [list [expr {20.0 * $scale}]]
lappend column_x [expr {[lindex $column_x 0] + $bank_width + $channel}]
lappend column_x [expr {[lindex $column_x 1] + $bank_width + $back_gap}]
lappend column_x [expr {[lindex $column_x 2] + $bank_width + $channel}]
set north_orientation {MY R0 MY R0}
set south_orientation {R180 MX R180 MX}
foreach bank $banks {
  set position [lsearch $banks $bank]
  set column [expr {$position / 2}]
  set x [lindex $column_x $column]
  if {$position % 2 == 0} {
    place_in_core $bank $x [expr {$core_height - $bank_height}] [lindex $north_orientation $column]
  } else {
    place_in_core $bank $x 0 [lindex $south_orientation $column]
  }
}
set banks_east [expr {[lindex $column_x 3] + $bank_width}]

# Keep logic out of the pin channels, where the bank pins escape
foreach column {0 2} {
  set x0 [expr {[lindex $column_x $column] + $bank_width}]
  set x1 [lindex $column_x [expr {$column + 1}]]
  soft_blockage $x0 0 $x1 $bank_height
  soft_blockage $x0 [expr {$core_height - $bank_height}] $x1 $core_height
}

# Scratch, east of the estimator, pins facing it
lassign [macro_size fakeram_32x46] scratch_width scratch_height
set scratch_x [expr {152.0 * $scale}]
set middle [expr {$core_height / 2}]
foreach scratch [macro_instances fakeram_32x46] y [list [expr {$middle + 2.0}] [expr {$middle - 2.0 - $scratch_height}]] \
  orientation {R0 MX} {
  place_in_core $scratch $scratch_x $y $orientation
}

# EESM tables, exp north and log south, each with a BLER curve beside it
lassign [macro_size fakeram7_256x32] table_width table_height
lassign [macro_size fakeram7_64x28] bler_width bler_height
set table_x [expr {166.0 * $scale}]
set bler_x [expr {$table_x + $table_width + $channel / 2}]
set tables [macro_instances fakeram7_256x32]
set exp_table [lindex $tables 0]
set log_table [lindex $tables 1]
foreach table $tables {
  if {[string match -nocase *exp* [$table getName]]} {
    set exp_table $table
  } elseif {[string match -nocase *log* [$table getName]]} {
    set log_table $table
  }
}
place_in_core $exp_table $table_x [expr {$core_height - $table_height}] R0
place_in_core $log_table $table_x 0 MX

set curves [macro_instances fakeram7_64x28]
set al8 [lindex $curves 0]
set al4 [lindex $curves 1]
foreach curve $curves {
  if {[string match -nocase *al8* [$curve getName]]} {
    set al8 $curve
  } elseif {[string match -nocase *al4* [$curve getName]]} {
    set al4 $curve
  }
}
place_in_core $al8 $bler_x [expr {$core_height - $bler_height}] R0
place_in_core $al4 $bler_x 0 MX

# Results memory in the north-east corner
lassign [macro_size fakeram7_128x64] results_width results_height
set results [lindex [macro_instances fakeram7_128x64] 0]
place_in_core $results [expr {$core_width - $results_width}] [expr {$core_height - $results_height}] R0

# Pins
# Pilot stream west, report stream east below the results memory, AHB and the
# fabric clock north between the banks and the tables, core clock, reset and
# test pins south in the same span.
set die_top [expr {$core_height + 2 * $core_margin}]
set die_right [expr {$core_width + 2 * $core_margin}]
set free_x0 [expr {$core_margin + $banks_east + 4.0}]
set free_x1 [expr {$core_margin + $table_x - 4.0}]

# The core clock enters where the reach to the west and east edges is balanced.
# The die's centre lies at the west end of the free span, beside the south-east
# bank, so the pin stands just far enough east of it for the root gates' row.
set clock_entry [expr {max($die_right / 2, $free_x0 + 8.0)}]

set_io_pin_constraint -pin_names [get_ports pil_*] -region left:*
set_io_pin_constraint -pin_names [get_ports rpt_*] -region right:0-[expr {$die_top - $results_height - 4.0}]
set_io_pin_constraint -pin_names [get_ports {ahb_* fab_clk fab_rst_n}] -region top:$free_x0-$free_x1
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] -region bottom:[expr {$clock_entry - 2.0}]-[expr {$clock_entry + 2.0}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:$free_x0-$free_x1
