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
# the crossing delay cells also use. One goes in only where the slow corner keeps this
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


# Edits that add cells on the routed database (flow/eco_edit.tcl) are off. The
# crossing delay cells are added in the clock stage (flow/shift_cross.tcl), so
# global and detailed routing see them, and no clock leaf is split. Turned on,
# the edits would add a second set of crossing cells. In run r11 the edit
# stage's full reroute took 79 minutes.
set eco_edits 0

# Endpoints under this slack (ps) at either corner are listed by flow/eco_shift.tcl.
set shift_list_bound 30.0
