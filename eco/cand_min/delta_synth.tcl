# Synthesis of the change's added logic, with the block's libraries and ABC script
yosys -import
source flow/common.tcl

set liberty_files [unzip_liberty $corner_slow]
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
read_verilog eco/$eco_name/delta.v
synth -top cand_min_delta -flatten -noabc

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set constraints [file join $out_dir delta.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $core_period
opt_clean -purge
check -assert -mapped
tee -o [file join $report_dir delta_stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir delta.v]
