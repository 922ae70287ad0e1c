# Hold buffers by the register pin that their chain ends at
# Run from the repository root: openroad -no_init -exit scripts/hold_census.tcl
# HOLD_DB is the database (default FLOW_OUT/6_final.odb), HOLD_LOGS the folder of
# its flow logs (default: logs beside the database, skipped if absent).
source flow/common.tcl

proc fail {message} {
  puts "HOLD CENSUS FAIL: $message"
  exit 1
}

set hold_prefix hold
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : [file join $out_dir 6_final.odb]}]
if {![file readable $database]} {
  fail "$database is missing"
}
if {[info exists ::env(HOLD_LOGS)]} {
  set log_dir $::env(HOLD_LOGS)
  if {![file isdirectory $log_dir]} {
    fail "log folder $log_dir is missing"
  }
} else {
  set log_dir [file join [file dirname $database] logs]
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set micron [$block getDbUnitsPerMicron]

proc cell_area {inst} {
  global micron
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

# Inverters are followed as well, since most chains that leave a buffer end at one
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Kind of a pin where a chain of buffers ends
proc end_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[regexp {^(SDF|DFF)} [$master getName]] && $pin in {SI D SE}} {
    return $pin
  }
  if {[regexp {^DLL} [$master getName]] && $pin eq "D"} {
    return lockup
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return other
}

# Standard-cell area as the clock report counts it
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {[string match $hold_prefix* [$inst getName]]} {
    lappend holds $inst
  }
}

# Each hold cell, forward through buffers and inverters to the pins it reaches
set kinds {SI D SE lockup gate SRAM port other mixed none}
foreach kind $kinds {
  dict set cell_count $kind 0
  dict set cell_sum $kind 0.0
  dict set pin_count $kind 0
}
set cell_kind {}
foreach inst $holds {
  set reached {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict incr reached port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        set kind [end_kind $iterm]
        dict incr reached $kind
        if {$kind eq "other"} {
          dict incr other_masters [regsub {_ASAP7_75t_\w+$} [[$load getMaster] getName] {}]
        }
      }
    }
  }
  dict for {kind count} $reached {
    dict incr pin_count $kind $count
  }
  switch [dict size $reached] {
    0 {set kind none}
    1 {set kind [lindex [dict keys $reached] 0]}
    default {
      set kind mixed
      dict incr mixes [join [lsort [dict keys $reached]] +]
    }
  }
  dict set cell_kind [$inst getName] $kind
  dict incr cell_count $kind
  dict set cell_sum $kind [expr {[dict get $cell_sum $kind] + [cell_area $inst]}]
}

set hold_area 0.0
foreach kind $kinds {
  set hold_area [expr {$hold_area + [dict get $cell_sum $kind]}]
}
puts "hold census: $database"
puts [format "%d hold cells, %.1f um2, %.2f%% of %.0f um2 standard-cell area" [llength $holds] $hold_area \
  [expr {100 * $hold_area / $cell_area}] $cell_area]
puts ""
puts [format "%-8s %7s %9s %7s %9s" "end" cells "area um2" "share" "end pins"]
foreach kind $kinds {
  if {![dict get $cell_count $kind] && ![dict get $pin_count $kind]} {
    continue
  }
  puts [format "%-8s %7d %9.1f %6.2f%% %9d" $kind [dict get $cell_count $kind] [dict get $cell_sum $kind] \
    [expr {100 * [dict get $cell_sum $kind] / $cell_area}] [dict get $pin_count $kind]]
}

if {[info exists mixes]} {
  puts "\nmixed: [join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $mixes] {string cat "$key $count"}] ", "]"
}
if {[info exists other_masters]} {
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $other_masters] 0 11]
  puts "other end pins by cell: [join [lmap {key count} $top {string cat "$key $count"}] ", "]"
}

# Every SI pin, backward through buffers and inverters to the previous chain element
set chain_holds {}
set si_pins 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr si_pins
  set count 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    if {[string match $hold_prefix* [[$driver getInst] getName]]} {
      incr count
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr chain_holds [expr {min($count, 4)}]
}
puts ""
puts "$si_pins SI pins by hold cells between them and the previous chain element"
foreach count {0 1 2 3 4} {
  set pins [expr {[dict exists $chain_holds $count] ? [dict get $chain_holds $count] : 0}]
  puts [format "  %-9s %6d  %5.1f%%" [expr {$count == 4 ? "4 or more" : $count}] $pins \
    [expr {$si_pins ? 100.0 * $pins / $si_pins : 0}]]
}

# Hold buffers inserted by each repair, from the logs, in flow order
set stages {
  4_cts.log func
  4_shift_hold.log shift
  5_global.log func
}
if {![file isdirectory $log_dir]} {
  puts "\nlogs: $log_dir not found, stage counts not read"
  exit 0
}
set inserted {}
foreach {log view} $stages {
  set file [file join $log_dir $log]
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {Inserted (\d+) hold buffers} $line -> number]} {
      incr count $number
    }
  }
  close $handle
  lappend inserted [list [file rootname $log] $view $count]
}

# Repair numbers its buffers on from the highest name in the design, so in name
# order each stage's cells follow the last stage's. This holds only while no hold
# cell has been removed since, which the total shows.
set total 0
foreach entry $inserted {
  incr total [lindex $entry 2]
}
puts "\nhold buffers inserted by stage (logs in $log_dir)"
if {$total != [llength $holds]} {
  foreach entry $inserted {
    puts [format "  %-14s %-6s %6d" {*}$entry]
  }
  puts "  the logs give $total, the database holds [llength $holds], so cells are not split by stage"
  exit 0
}
set ordered {}
foreach inst $holds {
  if {![regexp "^$hold_prefix\\d+\$" [$inst getName]]} {
    puts "  [$inst getName] is not numbered, so cells are not split by stage"
    exit 0
  }
  lappend ordered [list [$inst getName] [string range [$inst getName] [string length $hold_prefix] end]]
}
set ordered [lsort -integer -index 1 $ordered]
set first 0
puts [format "  %-14s %-6s %6s %9s  %s" stage view cells "area um2" "cells by end"]
foreach entry $inserted {
  lassign $entry stage view count
  set by_kind {}
  set area 0.0
  foreach pair [lrange $ordered $first [expr {$first + $count - 1}]] {
    set name [lindex $pair 0]
    dict incr by_kind [dict get $cell_kind $name]
    set area [expr {$area + [cell_area [$block findInst $name]]}]
  }
  set range [format "%s%s to %s%s" $hold_prefix [lindex $ordered $first 1] $hold_prefix \
    [lindex $ordered [expr {$first + $count - 1}] 1]]
  puts [format "  %-14s %-6s %6d %9.1f  %s (%s)" $stage $view $count $area \
    [join [lmap {kind number} $by_kind {string cat "$kind $number"}] ", "] $range]
  incr first $count
}
