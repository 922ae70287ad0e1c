Hand-off views of run f2
========================

``make handoff`` was run on the final database of run f2 with the hand-off
scripts of this commit, on 2 threads, in about seven minutes. It builds every
view that chip integration takes, as listed in the integration notes.

Abstract
--------

The abstract that ``write_abstract_lef -bloat_occupied_layers`` gave had its
supply pins on M9 only (11 ``VDD`` and 12 ``VSS`` straps) and one obstruction
over the whole block on every layer, the six implant layers and M8 and M9
included, so the M9 pins lay inside an M9 obstruction and the M8 straps were
not pins. ``flow/abstract_lef.tcl`` now replaces both parts from the database:
the M8 and M9 straps of each supply net become its pin shapes, and M1 to M7 are
obstructed over the whole block. From the manifest::

   signal pins by edge and layer:
     east   M4   67
     north  M5   92
     south  M5   20
     west   M4   144
     total 323
   supply pin shapes:
     VDD M8 6 straps
     VDD M9 11 straps
     VSS M8 6 straps
     VSS M9 12 straps
   obstructions: M1 M2 M3 M4 M5 M6 M7

Timing models, parasitics and constraints
-----------------------------------------

Each corner is extracted in its own session and its timing model written from
that extraction. ASAP7 has one set of extraction rules, so the two SPEF files
hold the same parasitics. The fast model carries the fast arcs::

   clock to output, rise, core_clk to port:
     rpt_valid  SS   431.5 ps at 5.76 fF
     rpt_valid  FF   276.3 ps at 5.76 fF
     pil_ready  SS   487.3 ps at 5.76 fF
     pil_ready  FF   310.8 ps at 5.76 fF

Before, the hand-off held one SPEF copied from the final stage and the function
mode's SDC only. Both modes' SDC files are now written on the routed database
with both corners loaded. Each names the register nearest the mean arrival at
both corners as its reference, ``u_front.u_estimator.g_lane[0].u_lane.sum_re01[3]_reg``
for ``core_clk`` and ``u_ahb_slave.bridge_addr[8]_reg`` for ``fab_clk`` in the
function mode.

Clock arrival and scan chains
-----------------------------

``scripts/clock_arrival.tcl`` gives the same arrivals at the 15 SRAM clock pins
and the six root gates as the clock report of the final stage, to 0.1 ps, at
both corners. It adds the mean register arrival of each clock, 294.0 ps
(``core_clk``) and 107.9 ps (``fab_clk``) at SS, 202.5 ps and 71.3 ps at FF.
The scan table lists 9,729 flops in eight chains of 1,216 and 1,217, and the
lockup latch of chain 7 after its 99 fabric flops.

Not checked: the views' use at a top level, which does not exist yet, and the
timing models against flat timing of the block.
