# Constraints of one mode (HANDOFF_MODE) as sign-off reads them, written out on
# the routed database
source flow/common.tcl
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set sdc constraints/${design}_$mode.sdc
set target [file join $out_dir handoff]

# Both corners with their own parasitics, since the port budgets count from
# the register nearest the mean arrival at every corner.
source [file join $platform_dir liberty_suppressions.tcl]
suppress_message STA 1111
suppress_message STA 1140
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
define_corners $corner_slow $corner_fast
foreach corner [list $corner_slow $corner_fast] {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  foreach macro $macros {
    read_liberty -corner $corner [macro_liberty $macro]
  }
}
read_db [file join $out_dir 6_final.odb]
foreach corner [list $corner_slow $corner_fast] {
  read_spef -corner $corner [file join $target ${design}_$corner.spef]
}

set ::clock_tree_built 1
read_sdc $sdc
set written [file join $target ${design}_$mode.sdc]
write_sdc -no_timestamp $written

# Both corners read the one SRAM view, so write_sdc repeats each SRAM derate.
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
set kept [list "# $design $mode mode, written on the routed database from $sdc, which gives the reason for each exception"]
set seen {}
foreach line $lines {
  if {[string match {set_timing_derate *} $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set handle [open $written w]
puts -nonewline $handle [join $kept "\n"]
close $handle
