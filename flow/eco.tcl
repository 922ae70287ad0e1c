# Engineering changes on the routed database, rerouted incrementally
proc eco_reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route
}

source flow/lory_bfd/eco.tcl
