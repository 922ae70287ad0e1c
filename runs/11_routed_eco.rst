Routed ECO run f7: shift-mode hold and far clock sinks
======================================================

Run f7 is ``make eco`` on a fresh checkout of ``74e6d99`` with a copy of the
build folder of run f5, on 8 threads. Only the ECO stage's inputs had changed,
so synthesis through detailed routing are f5's and only the ECO stage ran. It
takes on the three items that f5 left open, each at its cause:

- hold in the shift mode on the 49 D pins of ``u_regs`` fed from the fabric
  side of the register bridge, which the clock stage's shift repair did not see
  because it holds ``scan_en`` at 1;
- clock slew at TT on 34 pins behind five leaf nets whose sinks lie 40 to 95 um
  from their driver, where the clock stage had moved them;
- the port-register spread at SS, whose worst register,
  ``u_front.u_ingress.pil_ready_reg``, hangs 65.3 um from its leaf driver
  ``clkbuf_5_10_0_core_clk_ungated_regs``, where the clock stage moved it
  (read on f5's extraction in a scratch session).

What the stage does
-------------------

The ECO stage now runs five sessions (``Makefile``, target ``eco``):

1. ``flow/extract.tcl`` extracts the routed database (``5_route.spef``).
2. ``flow/eco_shift.tcl`` reads it with the shift constraints, leaves
   ``scan_en`` free and takes the hold checks within each clock out of the
   session, so that only the paths between ``core_clk`` and ``fab_clk`` are
   listed, with their slack at SS and FF (``reports/5_route_shift_hold.txt``).
   Paths within one clock time alike in both modes and are repaired in the
   function view. This is the view that the clock stage's shift repair lacked.
3. ``flow/eco_edit.tcl`` puts ``HB4xp67_ASAP7_75t_R`` delay cells before each
   listed pin, one at a time, until the pin's earliest arrival has grown by its
   miss plus 25 ps at both corners; the function view's unconstrained search
   gives the arrival, since it has no hold check between the clocks. It then
   gives each leaf net with a sink edge over 50 ps at SS, or with a port register
   more than 50 um from its driver, a second driver of the same cell, fed from
   the same net and placed at the centre of the sinks further than 20 um from
   the first, which move onto it. Only the new cells are legalized, the nets
   whose pins changed are rerouted incrementally, and the stage stops on any
   router marker or net without a wire.
4. ``flow/extract.tcl`` extracts the edited database (``5_edit.spef``).
5. ``flow/eco.tcl`` runs the flavour pass of run f5 on that extraction (tree
   cells balanced by flavour, hold and slew mended by flavour, no wire
   touched), and ``flow/eco_shift.tcl`` lists the shift-mode crossings again
   on the result (``reports/5_eco_shift_hold.txt``).

The delay of one ``HB4xp67`` in RVT before ``u_regs.address[14]/D`` was read
in a scratch session on the f5 database with no wire on the new net: 68 ps at
SS and 34 ps at FF, three times a ``BUFx2``'s. The platform bars the ``*xp*``
cells from synthesis and repair; the ECO inserts them by name.

Edits
-----

Every one of the 49 endpoints took four delay cells (196 in all). Since f7
wrote no report, the gains come from a scratch session that ran the same
script on the same database up to legalization: 281 to 301 ps of earliest
arrival at SS and 137 to 143 ps at FF, with no wire on the new nets, against
misses of 86 to 127 ps at SS and 85 to 106 ps at FF on the f5 routed database
before its flavour pass. Nine leaf nets took a second driver (the same
session's list; f7's log counts nine as well):

.. table:: Clock leaves split in f7 (slowest sink edge at SS on f5's extraction)

   ========================================  ======  =====  ==============  ==============================
   leaf net                                  sinks   moved  edge at SS      reason
   ========================================  ======  =====  ==============  ==============================
   clknet_5_10_0_core_clk_ungated_regs       9       1      34.0 ps         port register 65.3 um away
   clknet_4_14_0_u_front.u_ingress.port_clk  6       6      61.0 ps         edge
   clknet_4_15_0_u_front.u_ingress.port_clk  7       7      66.0 ps         edge
   clknet_5_31_0_core_clk_ungated_regs       13      13     79.4 ps         edge
   clknet_6_50_0_estimator_clk_regs          11      4      64.1 ps         edge
   clknet_6_47__leaf_ingress_clk_regs        18      18     50.3 ps         edge
   clknet_6_54__leaf_ingress_clk_regs        11      11     88.1 ps         edge
   clknet_6_56__leaf_ingress_clk_regs        11      11     50.6 ps         edge
   clknet_6_61__leaf_ingress_clk_regs        9       9      57.3 ps         edge
   ========================================  ======  =====  ==============  ==============================

A first version of the leaf rule took every clock net with a sink further than
50 um from its driver and would have split 53 nets, trunks and gated branches
among them; it was stopped in a scratch session before routing and narrowed to
leaf nets that drive registers only.

Legalization moved the 205 new cells by at most 5.7 um; 270 nets were
rerouted.

Detailed routing
----------------

The incremental global route passed. The detailed route, although only 270
nets had lost their wires, worked over the whole die in each of its first
iterations (19 minutes each on 8 threads, 26 GB)::

   attempt 1:  0th 1307   1st 1102   2nd stopped with DRT-1231 at u_front.u_ingress.u_gold.x2_state[10]_reg/D
   attempt 2:  0th 2409   1st 2204   2nd stopped with DRT-1231 at u_front.u_pilot_buffer.port_address[49]_reg/SE
   attempt 3:  0th 3525   stopped in the 1st iteration

The stage's retry destroys the wire of the net on the pin named in DRT-1231
(``_012599_``, then ``net6666``) and routes again, from iteration 0. Most
markers are M1 and M2 spacing (of 1,307 after the first iteration, 323 M1 and
767 M2 spacing, 83 shorts).

Each attempt began with more markers than the one before, so the third was
stopped in its 1st iteration, 2 h 10 min after the stage began. No router
report of marker locations was written, since no attempt ended.

Result
------

Run f7 left no routed database, so none of the three items has a figure after
the change; ``signoff/pending`` keeps f5's figures, and the edits are off
(``eco_edits`` in ``flow/lory_bfd/eco.tcl``) from ``54c2cc2`` on. The
shift-mode list stays on: every build now writes the crossings' slack with
``scan_en`` free before and after the ECO stage.

With the edits off, the stage was run again on another copy of f5's build
folder (run f8, at ``54c2cc2`` and again at ``f3a5032``). It wrote a
``5_eco.odb`` equal byte for byte to f5's, so the final stage, the GDS and the
hand-off views were not rebuilt, and its list on the result reads what
sign-off read on f5::

   # 49 endpoints listed, 49 failing; worst -131.8 ps at SS, -108.0 ps at FF

What limits it
--------------

The edits themselves were legal (205 cells placed within 5.7 um, incremental
global route without overflow), and the estimate before routing covers the
shift misses at both corners with margin. What failed is the incremental
detailed route: OpenROAD's router took each of its first iterations over the
whole die, at 19 minutes each, and restarted from iteration 0 after
each stop on a pin without access point, with more markers each time (M1 and
M2 spacing above all). Not examined: where the markers lie, and whether the
``HB4xp67`` cells, which the platform bars for crowding pins, or the nine
``BUFx24`` drivers placed among the flops, cause them. Ways left: route the
edits with guides and every other wire kept fixed, use cells that the
platform allows (about 12 ``BUFx2`` a pin), or make the same changes before
routing, in the clock stage (trial c23), and route once.

Not checked
-----------

No timing, sign-off item or own check exists for the edited database. The
delay figures of the edits are estimates with no wire on the new nets. The
shift-mode list is the flow's own OpenSTA reading; it equals sign-off's on f5
to 0.1 ps in its worst slack at SS and FF and in its count of 49 endpoints;
the endpoints one by one were not compared.
