# Standard cells by kind, count and area, on one database
# Run from the repository root: openroad -no_init -exit scripts/cell_kinds.tcl
# KINDS_DB is the database (default FLOW_OUT/6_final.odb).
source flow/common.tcl

proc fail {message} {
  puts "CELL KINDS FAIL: $message"
  exit 1
}

set database [expr {[info exists ::env(KINDS_DB)] ? $::env(KINDS_DB) : [file join $out_dir 6_final.odb]}]
if {![file readable $database]} {
  fail "$database is missing"
}
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Kind of a cell, by the names the flow gives and by master
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  if {[string match clkload* $name]} {
    return "clock dummy loads"
  }
  if {[string match ICG* $master]} {
    return "clock gates"
  }
  if {[regexp {^(clkbuf|delaybuf|clock_|fabric_delay)} $name]} {
    return "clock tree buffers"
  }
  if {[string match shift_delay* $name]} {
    return "crossing delay cells"
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    return "flops and latches"
  }
  return "logic and other buffers"
}

set micron [$block getDbUnitsPerMicron]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set kind [cell_kind $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[dict exists $areas $kind]} {
    set area [expr {$area + [dict get $areas $kind]}]
  }
  dict incr counts $kind
  dict set areas $kind $area
}
if {![dict size $counts]} {
  fail "$database holds no standard cell"
}

puts "cell kinds: $database"
puts [format "%-26s %8s %10s" kind cells "area um2"]
set total_cells 0
set total_area 0.0
foreach kind {"logic and other buffers" "flops and latches" "hold buffers" "clock tree buffers" "clock gates"
  "clock dummy loads" "crossing delay cells"} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  puts [format "%-26s %8d %10.1f" $kind $count $area]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-26s %8d %10.1f" "standard cells" $total_cells $total_area]
