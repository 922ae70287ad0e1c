# A pilot bank whose clock pin has come off the tree, for scripts/clock_report.tcl

set block [ord::get_db_block]
set bank [$block findInst {u_front.u_pilot_buffer.g_bank\[5\].u_bank.u_mem}]
if {$bank eq "NULL"} {
  error "bank 5 not found"
}
[$bank findITerm clk] disconnect
