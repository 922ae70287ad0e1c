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

# Hold by flavour: SLVT to LVT and LVT to RVT, where the setup slack through
# the cell keeps this much room at SS (ps)
set eco_hold_steps {SL L L R}
set eco_slew_steps {R L L SL}
set eco_flavour_setup_room 25
set eco_flavour_rounds 4

# Setup slack at SS that the flavour changes of the clock tree must leave on
# every endpoint that had it (ps)
set eco_setup_margin 8

# Buffer repair and its reroute stay off. In run e1 the reroute of 638 nets
# around 322 new cells still had 1,798 M1 and M2 spacing markers after two
# router passes over the whole die (80 minutes at 4 threads).
set eco_reroute 0


# Edits that add cells (flow/eco_edit.tcl) stay off. In run f7 their detailed
# route worked over the whole die at 19 minutes an iteration, and in its first
# two attempts stopped on a pin without access point (DRT-1231) away from the
# edits, so that each retry began again at the first iteration. Off, the stage
# passes the routed database on unchanged.
set eco_edits 0

# Shift-mode hold between the clocks
# Endpoints under this slack (ps) at either corner are listed by flow/eco_shift.tcl.
set shift_list_bound 30.0
# Each listed endpoint gets delay cells before its pin until its arrival has
# grown by the shift miss plus this margin at both corners (ps). The margin
# covers the wires that the new cells bring, which the estimate leaves out.
set shift_eco_margin 25.0
# HB4xp67 in RVT adds about 68 ps at SS and 34 ps at FF before a scan flop's D
# pin (zero wire, u_regs.address[14], run f5), three times a BUFx2's delay.
set shift_delay_cell HB4xp67_ASAP7_75t_R
set shift_chain_limit 8

# Clock leaves: a leaf net with a sink edge slower than this at SS (ps), or a
# port register further than leaf_far (um) from its driver, gets a second driver for its
# sinks further than leaf_near (um) from the driver.
set leaf_slew_limit 50.0
set leaf_far 50.0
set leaf_near 20.0
