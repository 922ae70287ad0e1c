# Lory-BFD engineering changes on the routed database

# Net names
# The clock stage gives each SRAM clock buffer and its output net one name,
# which Yosys and the SPEF reader refuse, so the net takes a suffix. Only the
# name changes, so no wire is touched.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}

# Timing repair
# Hold endpoints that repair_timing leaves get a hold buffer, which is slower
# than the BUFx2 that the repair itself inserts. One goes in only where the slow
# corner keeps this much setup slack (ps).
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_mend_setup_room 50
set eco_mend_limit 50
