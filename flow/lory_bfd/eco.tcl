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
# Hold endpoints that repair_timing leaves get a delay cell. The platform's and
# this flow's dont_use bar the HB*xp67 hold buffers, so it is the RVT BUFx2 that
# the edit stage also uses. One goes in only where the slow corner keeps this
# much setup slack (ps). Read only when eco_reroute is on.
set eco_delay_cell BUFx2_ASAP7_75t_R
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


# Edits that add cells (flow/eco_edit.tcl). Run f7 used HB4xp67 delay cells,
# which the platform's and this flow's dont_use bar, and routed incrementally;
# its detailed route did not converge. The edits now use allowed cells, and
# every net is routed again from its guides.
set eco_edits 1

# Shift-mode hold between the clocks
# Endpoints under this slack (ps) at either corner are listed by flow/eco_shift.tcl.
set shift_list_bound 30.0
# The fabric clock pin's net gets delay cells, placed by its loads, as long as
# the worst core-to-fabric hold in shift keeps this margin (ps) at both corners
# after the next cell. On run f5's database seven BUFx4 (SLVT) gave the
# fabric-to-core side 130 ps at SS and 84 ps at FF (estimated wires).
set fabric_clock_net fab_clk
set fabric_delay_cell BUFx4_ASAP7_75t_SL
set fabric_delay_limit 12
set fabric_keep 25.0
# Each fabric-to-core D pin still under this slack (ps) at either corner then
# gets BUFx2 (RVT) delay cells before it, about 10 ps each at FF, until it has
# the margin at both. The margin covers the wires that the new cells bring,
# which the estimate leaves out.
set shift_eco_margin 20.0
set shift_delay_cell BUFx2_ASAP7_75t_R
set shift_chain_limit 8

# Clock leaves: a leaf net with a sink edge slower than this at SS (ps), or a
# port register further than leaf_far (um) from its driver, gets a second driver for its
# sinks further than leaf_near (um) from the driver.
set leaf_slew_limit 50.0
set leaf_far 50.0
set leaf_near 20.0
