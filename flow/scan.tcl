# Scan insertion by database edits: flop replacement, stitching by location, and
# stitching again by clock leaf once the tree is built

# DFFHQNx<n> becomes SDFHx<n> of the same flavour, with SE on scan_en. Both have
# only QN, so data polarity is unchanged. The masters differ in pin count, which
# swapMaster refuses, so each flop is rebuilt under its own name.
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# The port or clock-gate-free source of a clock pin, found backwards through
# clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {inst x y} entries in bands of the given height
proc serpentine {entries band} {
  set sorted [lsort -integer -index 2 $entries]
  set ordered {}
  set current {}
  set band_index -1
  foreach entry $sorted {
    set index [expr {[lindex $entry 2] / $band}]
    if {$index != $band_index && [llength $current]} {
      set direction [expr {[llength $ordered] % 2 ? "-decreasing" : "-increasing"}]
      lappend ordered [lsort -integer $direction -index 1 $current]
      set current {}
    }
    set band_index $index
    lappend current $entry
  }
  if {[llength $current]} {
    set direction [expr {[llength $ordered] % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered [lsort -integer $direction -index 1 $current]
  }
  return [concat {*}$ordered]
}

# A synchronizer's first stage is followed in its chain by its own second stage,
# so that the first stage never drives another flop's scan input or a scan output.
# Each pair becomes one entry {first x y second}, placed where the first stage is.
proc pair_synchronizers {entries} {
  set block [ord::get_db_block]
  set paired {}
  foreach entry $entries {
    set name [[lindex $entry 0] getName]
    if {[string match *.stage1* $name]} {
      set second [$block findInst [string map {.stage1 .stage2} $name]]
      if {$second ne "NULL"} {
        dict set paired [$second getName] 1
      }
    }
  }
  set result {}
  foreach entry $entries {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      continue
    }
    set second ""
    if {[string match *.stage1* $name]} {
      set partner [$block findInst [string map {.stage1 .stage2} $name]]
      if {$partner ne "NULL"} {
        set second $partner
      }
    }
    lappend result [list $inst [lindex $entry 1] [lindex $entry 2] $second]
  }
  return $result
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops [lindex $unit 0]
    if {[lindex $unit 3] ne ""} {
      lappend flops [lindex $unit 3]
    }
  }
  return $flops
}

# Eight chains balanced in length. The fabric flops head the last chain and a
# lockup latch on the fabric clock follows them. The core flops are cut into
# west-to-east stripes, one a chain, and each stripe is walked as a serpentine
# from its scan input on the south edge.
proc stitch_scan_chains {chains fabric_clock lockup_master report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fabric {}
  set core {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_location $inst] x y
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq $fabric_clock} {
      lappend fabric [list $inst $x $y]
    } elseif {$source ne ""} {
      lappend core [list $inst $x $y]
    } else {
      error "scan flop [$inst getName] has no traceable clock"
    }
  }
  set total [expr {[llength $fabric] + [llength $core]}]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set length [expr {$base + ($extra > 0)}]
  if {[llength $fabric] > $base} {
    error "[llength $fabric] fabric flops do not fit one chain of $base"
  }

  # Core flops for each chain, the last one short by the fabric flops
  set quotas {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {$base + ($chain < $extra)}]
    if {$chain == $chains - 1} {
      set share [expr {$share - [llength $fabric]}]
    }
    lappend quotas $share
  }

  # Stripes fill to the running sum of the quotas, so a synchronizer pair at a
  # boundary moves one flop between neighbouring chains at most.
  set by_x [lsort -integer -index 1 [pair_synchronizers $core]]
  set fabric_units [pair_synchronizers $fabric]
  set next 0
  set filled 0
  set target 0
  set band [expr {[$block getDbUnitsPerMicron] * 5}]
  set handle [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    incr target [lindex $quotas $chain]
    set stripe {}
    while {$next < [llength $by_x]} {
      set unit [lindex $by_x $next]
      set size [expr {[lindex $unit 3] eq "" ? 1 : 2}]
      if {$chain < $chains - 1 && $filled + $size > $target && ($filled + $size - $target > $target - $filled)} {
        break
      }
      lappend stripe $unit
      incr filled $size
      incr next
      if {$chain < $chains - 1 && $filled >= $target} {
        break
      }
    }

    set elements {}
    if {$chain == $chains - 1 && [llength $fabric_units]} {
      set head [serpentine $fabric_units $band]
      set elements [unit_flops $head]
      set last [lindex $elements end]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      lassign [lindex $head end] latch_inst latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      lappend elements $latch
    }
    lappend elements {*}[unit_flops [serpentine $stripe $band]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $elements {
      set input [$inst findITerm SI]
      if {$input eq "NULL"} {
        set input [$inst findITerm D]
      }
      set held [$previous isDoNotTouch]
      $previous setDoNotTouch 0
      $input connect $previous
      $previous setDoNotTouch $held
      set output [scan_output $inst]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_net_${chain}_[llength $elements]_[$inst getId]]
        $output connect $previous
      }
    }

    # The scan output leaves the tie cell that the RTL's placeholder gave it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }

    puts $handle "chain $chain length [llength $elements] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach inst $elements {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
  return [list $total $length [llength $fabric]]
}

# Elements fed by a chain net, through the buffers that repair put on it
proc chain_next {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && [string match scan_out_buffer_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && $depth < 16} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc scan_input {inst} {
  set input [$inst findITerm SI]
  if {$input eq "NULL"} {
    set input [$inst findITerm D]
  }
  return $input
}

proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# A scan hop is cut at its load. Repair buffers that are left driving nothing go too.
proc cut_hop {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  set removed 0
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Chains in the order of their clock leaves
# Once the tree is built, each chain keeps its elements, and its core flops are
# walked leaf by leaf. A hop within a leaf sees next to no skew, so it needs no
# hold cell. Leaves follow one another from the latest clock arrival to the
# earliest, so that a hop between leaves launches no earlier than it captures.
# Within a leaf the walk goes to the nearest element next. Fabric flops and the
# lockup latch keep their place at the head of the last chain.
proc order_chains_by_leaf {chains arrival report} {
  set block [ord::get_db_block]
  set cut 0
  set removed 0
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_buffer [$block findInst scan_in_buffer_$chain]
    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
      error "scan: chain $chain has no port buffers"
    }
    set start [[$in_buffer findITerm Y] getNet]
    set net $start
    set elements {}
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "scan: chain $chain forks or breaks after [llength $elements] elements at [$net getName]"
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {$inst eq $out_buffer} {
        break
      }
      lappend elements $inst
      set net [[scan_output $inst] getNet]
    }

    # Head kept as it is: fabric flops up to the lockup latch
    set head {}
    set latch [lsearch -glob [lmap inst $elements {[$inst getMaster] getName}] DLL*]
    if {$latch >= 0} {
      set head [lrange $elements 0 $latch]
      set elements [lrange $elements [expr {$latch + 1}] end]
    }

    # Units by leaf, a synchronizer pair as one unit
    set leaves {}
    set skip {}
    foreach inst $elements {
      if {[dict exists $skip [$inst getName]]} {
        continue
      }
      set unit [list $inst]
      if {[string match *.stage1* [$inst getName]]} {
        set second [$block findInst [string map {.stage1 .stage2} [$inst getName]]]
        if {$second ne "NULL"} {
          lappend unit $second
          dict set skip [$second getName] 1
        }
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $unit
    }
    set ranked {}
    dict for {leaf units} $leaves {
      set total 0.0
      foreach unit $units {
        set total [expr {$total + [{*}$arrival [lindex $unit 0]]}]
      }
      lappend ranked [list $leaf [expr {$total / [llength $units]}]]
    }
    set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]

    set order $head
    set here [inst_location $in_buffer]
    if {[llength $head]} {
      set here [inst_location [lindex $head end]]
    }
    foreach entry $ranked {
      set left [dict get $leaves [lindex $entry 0]]
      while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach unit $left {
          lassign [inst_location [lindex $unit 0]] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order {*}$unit
        set here [inst_location [lindex $unit end]]
      }
    }
    lappend orders $chain $order
  }

  # Every hop cut, then stitched again in the new order
  dict for {chain order} $orders {
    foreach inst $order {
      incr removed [cut_hop [scan_input $inst]]
      incr cut
    }
    incr removed [cut_hop [[$block findInst scan_out_buffer_$chain] findITerm A]]
  }
  set handle [open $report w]
  dict for {chain order} $orders {
    set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    foreach inst $order {
      connect_held [scan_input $inst] $previous
      set output [scan_output $inst]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_net_${chain}_[$inst getId]]
        $output connect $previous
      }
    }
    connect_held [[$block findInst scan_out_buffer_$chain] findITerm A] $previous
    puts $handle "chain $chain length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach inst $order {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
  return [list $cut $removed]
}
