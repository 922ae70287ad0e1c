# Clock network power by part, and its floor, TT, on one activity window
# Run from the repository root: openroad -no_init -exit scripts/clock_floor.tcl
# POWER_DB, POWER_SPEF and POWER_LOAD_VCD as for scripts/idle_breakdown.tcl.
source flow/common.tcl
source flow/lory_bfd/clock.tcl

proc stop {message} {
  puts "CLOCK FLOOR FAIL: $message"
  exit 1
}

# Inputs
foreach name {POWER_DB POWER_SPEF POWER_LOAD_VCD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    stop "$name ($::env($name)) is not a readable file"
  }
}
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "power_trace/bench/dut"}]

# The clock slew limit is sign-off's, at TT. The input slew of every buffer
# and gate is taken at that limit when its largest load is found.
set slew_limit 60.0

foreach file [liberty_files TT] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
if {[catch {read_db $::env(POWER_DB)} message]} {
  stop "cannot read $::env(POWER_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block findNet $clock_port] eq "NULL"} {
  stop "$::env(POWER_DB) holds no block with the net $clock_port"
}
set micron [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set clock_tree_built 1
read_sdc $sdc_func

# Wire capacitance of the clock layer as the clock stage sets it, read before
# the SPEF so that only the floor uses it
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set wire_cap_per_um [expr {[est::wire_clk_capacitance $scene] * 1e9}]
set tech [ord::get_db_tech]
set layer_caps {}
foreach layer [split $clock_layers -] {
  lappend layer_caps $layer [format %.4f [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e9}]]
}

if {[catch {read_spef $::env(POWER_SPEF)} message]} {
  stop "cannot read $::env(POWER_SPEF): $message"
}

# Activity must come from the dump
if {[catch {read_vcd -scope $scope $::env(POWER_LOAD_VCD)} message]} {
  stop "cannot read $::env(POWER_LOAD_VCD): $message"
}
tee -quiet -variable annotation report_activity_annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
  stop "no activity annotation from $::env(POWER_LOAD_VCD)"
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $missing)}]
if {$annotated_share < 95.0} {
  stop [format "the dump annotates %.1f%% of the pins (scope %s)" $annotated_share $scope]
}

# Liberty views, for limits and the supply
proc liberty_text {master} {
  global liberty_cache lib_dir
  if {[info exists liberty_cache($master)]} {
    return $liberty_cache($master)
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    stop "no Liberty flavour for $master"
  }
  set group [expr {[string match ICG* $master] ? "SEQ" : "INVBUF"}]
  set flavour [dict get {SL SLVT L LVT R RVT} $vt]
  set file [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_*]] 0]
  set handle [open $file rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  set start [string first "cell ($master)" $text]
  if {$start < 0} {
    stop "$master is not in $file"
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  regexp {nom_voltage\s*:\s*([\d.]+)} $text -> ::supply_voltage
  set liberty_cache($master) $cell
  return $cell
}

proc pin_section {cell pin} {
  set start [string first "pin ($pin)" $cell]
  if {$start < 0} {
    stop "no pin $pin in [lindex $cell 1]"
  }
  set end [string first "pin (" $cell [expr {$start + 1}]]
  return [string range $cell $start [expr {$end < 0 ? "end" : $end - 1}]]
}

proc numbers {text} {
  return [regexp -all -inline {[-+]?[\d.]+(?:[eE][-+]?\d+)?} $text]
}

# Largest load (fF) at which both output transitions stay within the limit
proc slew_load {section slew_in limit} {
  set worst {}
  set loads {}
  foreach {match} [regexp -all -inline -indices {(rise|fall)_transition} $section] {
    set body [string range $section [lindex $match 1] end]
    regexp {index_1\s*\("([^"]*)"\)} $body -> index_1
    regexp {index_2\s*\("([^"]*)"\)} $body -> index_2
    regexp {values\s*\((.*?)\);} $body -> values
    set slews [numbers $index_1]
    set loads [numbers $index_2]
    set table [numbers $values]
    set columns [llength $loads]

    # Row at the input slew, by linear interpolation
    set row 0
    while {$row < [llength $slews] - 2 && [lindex $slews [expr {$row + 1}]] < $slew_in} {
      incr row
    }
    set s0 [lindex $slews $row]
    set s1 [lindex $slews [expr {$row + 1}]]
    set weight [expr {($slew_in - $s0) / ($s1 - $s0)}]
    for {set column 0} {$column < $columns} {incr column} {
      set low [lindex $table [expr {$row * $columns + $column}]]
      set high [lindex $table [expr {($row + 1) * $columns + $column}]]
      set value [expr {$low + $weight * ($high - $low)}]
      if {[llength $worst] <= $column} {
        lappend worst $value
      } elseif {$value > [lindex $worst $column]} {
        lset worst $column $value
      }
    }
  }
  if {![llength $worst]} {
    stop "no transition tables in [string range $section 0 20]"
  }
  for {set column 1} {$column < [llength $loads]} {incr column} {
    if {[lindex $worst $column] > $limit} {
      set c0 [lindex $loads [expr {$column - 1}]]
      set c1 [lindex $loads $column]
      set t0 [lindex $worst [expr {$column - 1}]]
      set t1 [lindex $worst $column]
      return [expr {$c0 + ($limit - $t0) * ($c1 - $c0) / ($t1 - $t0)}]
    }
  }
  return [lindex $loads end]
}

# Limit of a driver: the smaller of Liberty's max_capacitance and the slew load
proc driver_limit {master} {
  global slew_limit
  set pin [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set section [pin_section [liberty_text $master] $pin]
  if {![regexp {max_capacitance\s*:\s*([\d.]+)} $section -> max_cap]} {
    stop "no max_capacitance on $master/$pin"
  }
  set slew_cap [slew_load $section $slew_limit $slew_limit]
  if {$slew_cap < $max_cap} {
    return [list $slew_cap slew $max_cap $slew_cap]
  }
  return [list $max_cap max_capacitance $max_cap $slew_cap]
}

proc port_cap {master pin} {
  global port_caps scene
  if {![info exists port_caps($master/$pin)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      stop "no Liberty cell $master"
    }
    set port [$lib_cell find_liberty_port $pin]
    if {$port eq "NULL"} {
      stop "no Liberty pin $master/$pin"
    }
    set port_caps($master/$pin) [expr {[$port capacitance $scene max] * 1e15}]
  }
  return $port_caps($master/$pin)
}

# Clock trees from both clock ports. Each gate opens a domain of its own, which
# holds the sinks and child gates reached from its output through buffers.
set domains {}
set tree {}
set stray 0
proc add_domain {name driver kind parent x y} {
  global domains domain
  lappend domains $name
  set domain($name) [dict create driver $driver kind $kind parent $parent x $x y $y sinks {}]
}
proc add_sink {name kind master pin iterm} {
  global domain
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    stop "no location for [[$iterm getInst] getName]/$pin"
  }
  dict lappend domain($name) sinks [list $kind $master $pin $x $y [port_cap $master $pin]]
}
proc walk {net name} {
  global tree stray root_gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set inst_name [$inst getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set kind [expr {$inst_name in $root_gates ? "root gate" : "leaf gate"}]
      add_sink $name gate $master $pin $iterm
      set output [$inst findITerm GCLK]
      lassign [$output getAvgXY] found x y
      add_domain $inst_name $inst $kind $name $x $y
      dict set tree [$inst getId] [list $kind $master $inst_name]
      if {[$output getNet] ne "NULL"} {
        walk [$output getNet] $inst_name
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      set output_net [$output getNet]
      set loads 0
      if {$output_net ne "NULL"} {
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$output_net getBTerms]]
      }
      if {$loads == 0} {
        dict set tree [$inst getId] [list dummy $master $name]
        continue
      }
      dict set tree [$inst getId] [list buffer $master $name]
      walk $output_net $name
    } elseif {[[$inst getMaster] isBlock]} {
      add_sink $name sram $master $pin $iterm
    } elseif {$pin eq "CLK"} {
      add_sink $name flop $master $pin $iterm
    } else {
      incr stray
    }
  }
}
foreach port [list $clock_port $fabric_clock] {
  set box [[$block findBTerm $port] getBBox]
  add_domain $port "" port "" [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  walk [$block findNet $port] $port
}

# Measured power of every tree cell. A cell's switching is the charge of its
# output net, split here by capacitance into wire, sink pins and tree-cell pins.
proc add {key value} {
  global sums
  if {[dict exists $sums $key]} {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  } else {
    dict set sums $key $value
  }
}
proc get {key} {
  global sums
  return [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
}
proc uw {value} {
  return [format %.1f [expr {$value * 1e6}]]
}

set sums {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set id [$inst getId]
  if {![dict exists $tree $id]} {
    continue
  }
  lassign [dict get $tree $id] kind master
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set output_name [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set output [$cell find_pin $output_name]
  set wire_part 0.0
  set sink_part 0.0
  if {$kind ne "dummy"} {
    set net [$output net]
    set total_cap [expr {[$net capacitance $scene max] * 1e15}]
    set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
    set sink_cap 0.0
    set db_net [[$inst findITerm $output_name] getNet]
    add wire_cap $wire_cap
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_id [[$iterm getInst] getId]
      if {![dict exists $tree $load_id] || [lindex [dict get $tree $load_id] 0] in {"root gate" "leaf gate"}} {
        set sink_cap [expr {$sink_cap + [port_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
      }
    }
    if {$total_cap > 0} {
      set wire_part [expr {$switching * $wire_cap / $total_cap}]
      set sink_part [expr {$switching * $sink_cap / $total_cap}]
    }
    set density [lindex [get_property $output activity] 0]
    if {$kind eq "buffer" && $density > 0} {
      add sample/$master/count 1
      add sample/$master/internal $internal
      add sample/$master/density $density
      add sample/$master/leakage $leakage
    }
    if {$kind in {"root gate" "leaf gate"}} {
      set clock_density [lindex [get_property [$cell find_pin CLK] activity] 0]
      set gate_activity([$inst getName]) [list $density $clock_density $internal $leakage]
    }
  }
  set group [dict get {buffer buffer dummy dummy "root gate" root_gate "leaf gate" leaf_gate} $kind]
  add $group/$master/count 1
  add $group/$master/internal $internal
  add $group/$master/pins [expr {$switching - $wire_part}]
  add $group/$master/sinks $sink_part
  add $group/$master/leakage $leakage
  add $group/internal $internal
  add $group/pins [expr {$switching - $wire_part - $sink_part}]
  add $group/leakage $leakage
  add wire $wire_part
  add sinks $sink_part
  add total [expr {$internal + $switching + $leakage}]
}

# OpenSTA's own clock group, which sign-off reports
set design [sta::design_power $scene]
set clock_group [lindex $design 15]
if {abs([get total] - $clock_group) > 0.005 * $clock_group} {
  stop [format "tree cells add up to %s uW, the clock group to %s uW" [uw [get total]] [uw $clock_group]]
}

puts ""
puts [format "Clock network power, TT, activity %s (%.1f%% of pins annotated), parasitics %s" \
  $::env(POWER_LOAD_VCD) $annotated_share $::env(POWER_SPEF)]
puts "Switching is split by capacitance: wire, sink pins (flops, SRAMs, gates) and tree-cell input pins."
puts [format "%-12s %-26s %6s %9s %9s %9s %9s %9s" part master cells internal "pins sw" "of sinks" leakage total]
foreach group {buffer root_gate leaf_gate dummy} {
  set group_total 0.0
  foreach key [lsort [dict keys $sums $group/*/count]] {
    set master [lindex [split $key /] 1]
    set internal [get $group/$master/internal]
    set pins [get $group/$master/pins]
    set leakage [get $group/$master/leakage]
    set line_total [expr {$internal + $pins + $leakage}]
    set group_total [expr {$group_total + $line_total}]
    puts [format "%-12s %-26s %6d %9s %9s %9s %9s %9s" $group $master [expr {int([get $key])}] [uw $internal] \
      [uw $pins] [uw [get $group/$master/sinks]] [uw $leakage] [uw $line_total]]
  }
  dict set part_totals $group $group_total
}
puts [format "%-12s %-26s %6s %9s %9s %9s %9s %9s" wire "switching of clock wire" "" "" "" "" "" [uw [get wire]]]
puts ""
puts "Measured by part, uW"
foreach {group title} {buffer "tree buffers and inverters" root_gate "root gates" leaf_gate "leaf gates" dummy "dummy loads"} {
  puts [format "  %-32s %9s" $title [uw [dict get $part_totals $group]]]
}
puts [format "  %-32s %9s" "clock wire switching" [uw [get wire]]]
puts [format "  %-32s %9s  (of which sink pins %s)" "clock network" [uw [get total]] [uw [get sinks]]]
puts [format "  %-32s %9s" "OpenSTA clock group" [uw $clock_group]]
puts "Other loads on clock nets: $stray"

# Floor
# Every domain is driven from its gate over the least wire that reaches its
# sinks, and toggles at its gate's output activity. The sinks and gates stay
# where they are placed.
proc rmst_length {xs ys} {
  set count [llength $xs]
  if {$count < 2} {
    return 0
  }
  set distance [lrepeat $count 1e30]
  set done [lrepeat $count 0]
  set last 0
  lset done 0 1
  set total 0
  for {set step 1} {$step < $count} {incr step} {
    set x0 [lindex $xs $last]
    set y0 [lindex $ys $last]
    set best -1
    set best_distance 1e30
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      set d [expr {abs([lindex $xs $i] - $x0) + abs([lindex $ys $i] - $y0)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      } else {
        set d [lindex $distance $i]
      }
      if {$d < $best_distance} {
        set best_distance $d
        set best $i
      }
    }
    lset done $best 1
    set total [expr {$total + $best_distance}]
    set last $best
  }
  return $total
}

proc steiner_length {xs ys} {
  if {[llength $xs] < 2} {
    return 0
  }
  set x [stt::new_xy]
  set y [stt::new_xy]
  foreach px $xs py $ys {
    stt::xy_push $x $px
    stt::xy_push $y $py
  }
  tee -quiet -variable report [list stt::report_flute_tree $x $y 0]
  stt::delete_xy $x
  stt::delete_xy $y
  if {![regexp {Wire length = (\d+)} $report -> length]} {
    stop "no Steiner length from FLUTE"
  }
  return $length
}

liberty_text BUFx24_ASAP7_75t_SL
if {![info exists supply_voltage]} {
  stop "no nom_voltage in the TT library"
}
set half_v2 [expr {0.5 * $supply_voltage * $supply_voltage}]

# Buffers that a domain may need: the tree's list and every buffer master on
# this tree, each with a sample of its internal energy here
set candidates {}
foreach master [lsort -unique [concat $tree_buffers [lmap key [dict keys $sums sample/*/count] {lindex [split $key /] 1}]]] {
  if {[get sample/$master/count] > 0} {
    lappend candidates $master
  }
}
puts ""
puts [format "Drivers at TT: input slew and output slew limit %.0f ps; energy per transition and leakage are the means of this tree's own cells" $slew_limit]
puts [format "%-26s %8s %8s %8s %-15s %7s %9s %9s %6s" master "max cap" "slew" "limit" "bound by" "in fF" "fJ/trans" "leak nW" samples]
foreach master [lsort -unique [concat $candidates [lmap gate [array names gate_activity] {[[$block findInst $gate] getMaster] getName}]]] {
  lassign [driver_limit $master] limit bound max_cap slew_cap
  set driver($master) $limit
  set input_pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set line [format "%-26s %8.1f %8.1f %8.1f %-15s %7.3f" $master $max_cap $slew_cap $limit $bound [port_cap $master $input_pin]]
  if {$master in $candidates} {
    set energy($master) [expr {[get sample/$master/internal] / [get sample/$master/density]}]
    set leak($master) [expr {[get sample/$master/leakage] / [get sample/$master/count]}]
    append line [format " %9.3f %9.2f %6d" [expr {$energy($master) * 1e15}] [expr {$leak($master) * 1e9}] \
      [expr {int([get sample/$master/count])}]]
  }
  puts $line
}
if {![llength $candidates]} {
  stop "no tree buffer with activity to sample"
}

# Fewest buffers under a driver: each level splits its load among buffers at
# their limit, and the level above drives their inputs. A port needs one
# buffer at the entry.
proc buffers_needed {load driver_limit master} {
  global driver
  set input [port_cap $master A]
  set levels {}
  while {$load > $driver_limit} {
    set count [expr {int(ceil($load / $driver($master)))}]
    lappend levels $count
    set load [expr {$count * $input}]
    if {$count == 1 && $driver_limit == 0} {
      break
    }
  }
  return $levels
}

set floor {}
proc floor_add {key value} {
  global floor
  if {[dict exists $floor $key]} {
    set value [expr {[dict get $floor $key] + $value}]
  }
  dict set floor $key $value
}
puts ""
puts [format "Floor by domain: sinks and their pin capacitance, least wire (%.4f fF/um, %s as the clock stage sets it; %s), activity, switching" \
  $wire_cap_per_um $clock_wire_layer [join $layer_caps " "]]
puts [format "%-40s %-10s %5s %8s %4s %7s %4s %6s %8s %8s %7s %6s %9s  %s" domain driver flops "flop fF" sram "sram fF" gate \
  "gate fF" "RMST um" "RSMT um" "wire fF" enable "sw uW" "buffers: count master limit, uW"]
foreach name $domains {
  set entry $domain($name)
  set xs [list [dict get $entry x]]
  set ys [list [dict get $entry y]]
  foreach kind {flop sram gate} {
    set count($kind) 0
    set cap($kind) 0.0
  }
  foreach sink [dict get $entry sinks] {
    lassign $sink kind master pin x y pin_cap
    incr count($kind)
    set cap($kind) [expr {$cap($kind) + $pin_cap}]
    lappend xs $x
    lappend ys $y
  }
  set rmst [expr {double([rmst_length $xs $ys]) / $micron}]
  set rsmt [expr {double([steiner_length $xs $ys]) / $micron}]
  set length [expr {min($rmst, $rsmt)}]
  set wire [expr {$length * $wire_cap_per_um}]
  set pins [expr {$cap(flop) + $cap(sram) + $cap(gate)}]

  # Activity of the domain's clock
  if {[dict get $entry kind] eq "port"} {
    set density [lindex [get_property [get_ports $name] activity] 0]
    set clock_density $density
    set driver_master port
    set limit 0
  } else {
    lassign $gate_activity($name) density clock_density internal leakage
    set driver_master [[[dict get $entry driver] getMaster] getName]
    set limit $driver($driver_master)
    floor_add gates/internal $internal
    floor_add gates/leakage $leakage
    floor_add gates/count 1
  }
  set enable [expr {$clock_density > 0 ? $density / $clock_density : 0.0}]
  set switching [expr {$half_v2 * ($pins + $wire) * 1e-15 * $density}]
  foreach kind {flop sram gate} {
    floor_add $kind/count $count($kind)
    floor_add $kind/cap $cap($kind)
    floor_add $kind/power [expr {$half_v2 * $cap($kind) * 1e-15 * $density}]
  }
  floor_add wire/rmst $rmst
  floor_add wire/length $length
  floor_add wire/cap $wire
  floor_add wire/power [expr {$half_v2 * $wire * 1e-15 * $density}]

  # Cheapest set of buffers that meets the driver's limit
  set best ""
  set best_power 0.0
  if {$pins + $wire > $limit} {
    foreach master $candidates {
      set levels [buffers_needed [expr {$pins + $wire}] $limit $master]
      set buffers [tcl::mathop::+ {*}$levels]
      set power [expr {$buffers * ($energy($master) * $density + $half_v2 * [port_cap $master A] * 1e-15 * $density \
        + $leak($master))}]
      floor_add single/$master/count $buffers
      floor_add single/$master/power $power
      if {$best eq "" || $power < $best_power} {
        set best [list $master $levels]
        set best_power $power
        set best_internal [expr {$buffers * $energy($master) * $density}]
        set best_pins [expr {$buffers * $half_v2 * [port_cap $master A] * 1e-15 * $density}]
        set best_leakage [expr {$buffers * $leak($master)}]
        set best_count $buffers
      }
    }
    floor_add buffers/count $best_count
    floor_add buffers/internal $best_internal
    floor_add buffers/pins $best_pins
    floor_add buffers/leakage $best_leakage
    floor_add buffers/[lindex $best 0] $best_count
    set buffer_text [format "%d %s (levels %s) %s, %.2f" $best_count [lindex $best 0] [join [lindex $best 1] +] \
      [expr {$limit == 0 ? "port" : "$driver_master [format %.1f $limit] fF"}] [expr {$best_power * 1e6}]]
  } else {
    set buffer_text "none, $driver_master [format %.1f $limit] fF"
  }
  puts [format "%-40s %-10s %5d %8.1f %4d %7.1f %4d %6.1f %8.1f %8.1f %7.1f %6.3f %9.2f  %s" $name [dict get $entry kind] \
    $count(flop) $cap(flop) $count(sram) $cap(sram) $count(gate) $cap(gate) $rmst $rsmt $wire $enable \
    [expr {$switching * 1e6}] $buffer_text]
}

proc floor_get {key} {
  global floor
  return [expr {[dict exists $floor $key] ? [dict get $floor $key] : 0.0}]
}
set strict [expr {[floor_get flop/power] + [floor_get sram/power] + [floor_get gate/power] + [floor_get wire/power] \
  + [floor_get gates/internal] + [floor_get gates/leakage]}]
set added [expr {[floor_get buffers/internal] + [floor_get buffers/pins] + [floor_get buffers/leakage]}]
set buffer_masters [lmap key [dict keys $floor buffers/*_ASAP7_*] {
  format "%d %s" [expr {int([floor_get $key])}] [lindex [split $key /] 1]
}]

puts ""
puts [format "Floor terms, TT, supply %.2f V (switching = C V^2 / 2 x toggle density), uW" $supply_voltage]
puts [format "  %-58s %9s" "flop clock pins: [expr {int([floor_get flop/count])}] pins, [format %.1f [floor_get flop/cap]] fF" \
  [uw [floor_get flop/power]]]
puts [format "  %-58s %9s" "SRAM clock pins: [expr {int([floor_get sram/count])}] pins, [format %.1f [floor_get sram/cap]] fF" \
  [uw [floor_get sram/power]]]
puts [format "  %-58s %9s" "gate clock pins: [expr {int([floor_get gate/count])}] pins, [format %.1f [floor_get gate/cap]] fF" \
  [uw [floor_get gate/power]]]
puts [format "  %-58s %9s" "least wire: [format %.0f [floor_get wire/length]] um (RMST [format %.0f [floor_get wire/rmst]] um), [format %.1f [floor_get wire/cap]] fF" \
  [uw [floor_get wire/power]]]
puts [format "  %-58s %9s" "gates, internal (as on this database): [expr {int([floor_get gates/count])}]" [uw [floor_get gates/internal]]]
puts [format "  %-58s %9s" "gates, leakage" [uw [floor_get gates/leakage]]]
puts [format "  %-58s %9s" "strict floor, no buffers" [uw $strict]]
puts [format "  %-58s %9s" "buffers, internal: [join $buffer_masters {, }]" [uw [floor_get buffers/internal]]]
puts [format "  %-58s %9s" "buffers, input pins" [uw [floor_get buffers/pins]]]
puts [format "  %-58s %9s" "buffers, leakage" [uw [floor_get buffers/leakage]]]
puts [format "  %-58s %9s" "practical floor" [uw [expr {$strict + $added}]]]
puts ""
puts "Buffers of one master in every domain that needs them"
puts [format "  %-26s %7s %9s" master buffers uW]
foreach master $candidates {
  puts [format "  %-26s %7d %9s" $master [expr {int([floor_get single/$master/count])}] [uw [floor_get single/$master/power]]]
}

# Measured against floor
set tree_pins [expr {[get buffer/pins] + [get dummy/pins] + [get root_gate/pins] + [get leaf_gate/pins]}]
set floor_sinks [expr {[floor_get flop/power] + [floor_get sram/power] + [floor_get gate/power]}]
puts ""
puts "Measured against the floor, uW"
puts [format "  %-44s %9s %9s %9s" term measured strict practical]
foreach {title measured strict_term practical_term} [list \
  "sink clock pins" [get sinks] $floor_sinks $floor_sinks \
  "clock wire" [get wire] [floor_get wire/power] [floor_get wire/power] \
  "tree-cell input pins" $tree_pins 0.0 [floor_get buffers/pins] \
  "tree buffers, internal" [get buffer/internal] 0.0 [floor_get buffers/internal] \
  "tree buffers, leakage" [get buffer/leakage] 0.0 [floor_get buffers/leakage] \
  "dummy loads" [expr {[get dummy/internal] + [get dummy/leakage]}] 0.0 0.0 \
  "gates, internal and leakage" [expr {[get root_gate/internal] + [get root_gate/leakage] + [get leaf_gate/internal] \
    + [get leaf_gate/leakage]}] [expr {[floor_get gates/internal] + [floor_get gates/leakage]}] \
    [expr {[floor_get gates/internal] + [floor_get gates/leakage]}] \
  "clock network" [get total] $strict [expr {$strict + $added}]] {
  puts [format "  %-44s %9s %9s %9s" $title [uw $measured] [uw $strict_term] [uw $practical_term]]
}
puts [format "Clock wire capacitance on this database: %.1f fF from the SPEF, %.0f um at %.4f fF/um" [get wire_cap] \
  [expr {[get wire_cap] / $wire_cap_per_um}] $wire_cap_per_um]
puts ""
puts [format "CLOCK FLOOR: measured %.3f mW, strict floor %.3f mW, practical floor %.3f mW (TT, %s)" \
  [expr {[get total] * 1e3}] [expr {$strict * 1e3}] [expr {($strict + $added) * 1e3}] [file tail $::env(POWER_LOAD_VCD)]]
