# Shared by every stage: block settings, output folders and library paths

set setup_file [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/lory_bfd/setup.tcl"}]
source $setup_file

set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set report_dir [file join $out_dir reports]
file mkdir $out_dir $report_dir

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# Standard-cell Liberty of one corner, every flavour in the order of vt_list
proc liberty_files {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
    }
  }
  return $files
}

# Yosys and ABC read plain text only, so the compressed views are expanded once.
proc unzip_liberty {corner} {
  global out_dir
  set target [file join $out_dir lib]
  file mkdir $target
  set files {}
  foreach file [liberty_files $corner] {
    set name [file tail [regsub {\.gz$} $file {}]]
    set plain [file join $target $name]
    if {![file exists $plain]} {
      if {[string match *.gz $file]} {
        exec gzip -dc $file > $plain.part
      } else {
        file copy -force $file $plain.part
      }
      file rename -force $plain.part $plain
    }
    lappend files $plain
  }
  return $files
}

proc macro_liberty {macro} {
  global lib_dir
  return [file join $lib_dir $macro.lib]
}

proc macro_lef {macro} {
  global lef_dir
  return [file join $lef_dir $macro.lef]
}

proc cell_lefs {} {
  global lef_dir vt_list
  set files [list [file join $lef_dir asap7_tech_1x_201209.lef]]
  foreach vt $vt_list {
    lappend files [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  return $files
}
