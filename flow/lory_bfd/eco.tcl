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
