Incremental route on the final database (runs n1 to n11)
========================================================

Release 1.3 adds about 150 cells to release 1.2's final database, and only
the new and changed nets may be rerouted (at most 2% of the 66,776 signal
nets, no existing cell moved). Three incremental detailed routes on this
flow's databases had kept over a thousand M1 and M2 spacing markers (runs e1,
f7 and f9), and only f10's route of every net from its guides converged. These
runs look for the cause on a copy of release 1.2's database (run r14,
``6_final.odb``) and find a route that converges. All of them ran
``eco/route_study.tcl`` on 4 threads, as a null change (ten nets lose their
wires and are routed again, with no edit) or as a small edit (ten buffers).

The null change takes nine short nets inside the area x 135 to 155 um,
y 55 to 70 um, and the net with a pin in it whose pins span the most
(``net6317``, 72.9 um). The small edit puts a ``BUFx2_ASAP7_75t_R`` with
``insert_buffer`` on each of the first ten nets driven from that area, on the
nearest run of fill cells, with every existing cell locked during
``detailed_placement``.

Fill stays in
-------------

These runs start from the filled database and leave the fill in place. The
router's own check of the read-back database gives the same 34 markers in a
20 x 15 um box of ``5_route.odb`` (no fill) and of ``6_final.odb``, so fill
causes none of them. In the study only the fill under a new cell is
replaced: ``eco_remove_fill_under`` puts fill of the new cell's own flavour on
the sites that the cell leaves free and then destroys the old fill. The
change's own stages take the other way, which the frozen flow also takes: all
fill comes out before the change is placed, and the flow's final stage fills
the die again after the route (record "Release 1.3 change on run r14").

What the router does with a routed block
----------------------------------------

Run n1 routed the null change with a plain ``detailed_route``. Although ten
nets had lost their wires, track assignment took every guide of the block,
exactly as the route stage of r14 did from an empty block::

   n1:            [INFO DRT-0184] Done with 301654 vertical wires in 9 frboxes and 217148 horizontal wires in 5 frboxes.
   r14 5_route:   [INFO DRT-0184] Done with 301654 vertical wires in 9 frboxes and 217148 horizontal wires in 5 frboxes.

Its iteration 0 then went over the whole die at the pace and memory of a full
route::

   n1 (4 threads)     Completing 10% ... elapsed time = 00:03:27, memory = 9518.68 (MB).
                      Completing 20% ... elapsed time = 00:07:57, memory = 18812.22 (MB).
   r14 (8 threads)    Completing 10% ... elapsed time = 00:00:57, memory = 7033.52 (MB).
                      Completing 20% ... elapsed time = 00:02:10, memory = 13721.12 (MB).

n1 was stopped at 21 GB, nine minutes into iteration 0, to leave memory for
another build's detailed route. Run n11 repeated it with ``-droute_end_iter 1``
and was stopped at 19 GB, at 20% after 6:47, when the
machine ran short of memory. Run n2 stepped the router by hand
(``-single_step_dr``, then ``drt::step_dr 7 0 3 8 0 8 0.95 3 1``, rip-up mode
3 in place of the first iteration's mode) and showed the same profile (10% at
3:32, 9.5 GB), so that mode does not limit iteration 0 to the changed nets
either.

The router also reads kept wires back wrongly. ``drt::check_drc`` on a
40 x 30 um box of the untouched ``6_final.odb``, whose sign-off DRC passed,
gives 66 markers, and 63 of them name a single net (M2 40, M3 15, M4 11,
mostly end-of-line keep-out and metal spacing). Each one lies in a gap between
the via enclosures of one net where the database holds a wire segment::

   violation type: Metal Spacing
           srcs: net:_013789_
           bbox = (138.9110, 67.8420) - (138.9190, 67.8600) on Layer M2

   - _013789_ ( _056861_ B ) ( _056860_ Y ) + USE SIGNAL
     + ROUTED M2 ( 138897 67851 ) ( 138933 * )
     ...
     NEW M1 ( 138933 67851 ) VIA12
     NEW M2 ( 138897 67851 ) VIA23

Scaled from this box and the smaller one to the die's standard-cell area
(about 22,800 um2), the block holds 1,200 to 2,600 such markers, the size of
the counts that e1 (1,798), f7 (1,102 to 3,525) and f9 (2,095) kept. Whether
those runs' markers were exactly these was not shown, since none of them
wrote a marker report.

So a plain incremental route reworks every net over the whole die in its first
iterations, and it starts from a view of the kept wires with markers of its
own making. That is why the routes of e1, f7 and f9 took as long as a full
route and ended with more markers than the change could explain.

Held nets
---------

The method holds every net that keeps its wire. For the route each such net
becomes special, with its wire copied box by box into special wiring
(``eco_hold_net``), which the router reads exactly and never rips up, as it
does the supply grid. Only the rerouted nets stay regular, so pin access,
track assignment and the iterations handle only them::

   n5:   Number of snets:          66738
         Number of nets:           40
         [INFO DRT-0184] Done with 82 vertical wires in 9 frboxes and 65 horizontal wires in 5 frboxes.

The router still checks the new wires against the held ones. In n5 and n9 the
markers after iteration 1 were between a rerouted net and a held net or a
pin, and the next iteration cleared them::

   violation type: Lef58EolKeepOut   srcs: net:_000299_ net:_006478_     (152.0510, 56.2680) on Layer M2
   violation type: Short             srcs: net:_000299_ iterm:u_eesm.r11_raw\[38\]_reg/SE   on Layer M2

Four faults of the router had to be worked around before this ran clean:

- It reads the guides of special nets too and stops on them
  (``[ERROR DRT-0218] Guide is not connected to design``), so the guides of
  a held net are kept aside and restored after the route.
- Its write-back of access points crashes on signal pins of special nets
  (signal 11 in ``drt::io::Writer::updateDbAccessPoints``, run n3), so the
  cell pins of a held net are disconnected for the route. Ports stay
  connected, because a port without a net crashes its reader
  (``TopLayerBTermHandler::processBTermsAboveTopLayer``).
- Its write-back destroys the wire of every net that it did not route, special
  nets included. Run n4 converged and saved a block in which the held nets had
  no wire at all, so the held wire is now detached for the route and attached
  again after it.
- A held M2 wire over a new cell's pin left a short that no iteration could
  mend (run n6, ``Short srcs: net:_000633_ net:_000634_`` on M2 over
  ``eco_study_buffer_810041``, still there after 20 iterations). Held nets
  with an M1, V1, M2 or V2 shape over a new cell are therefore rerouted as
  well. In the small edit that added 20 nets.

Run n7 then converged but saved a block that could not be read back (an ODB
assertion on an MTerm index). Its buffers stood one row off in flipped rows,
because the fill's origin, not its corner, gave the location, and its fill
was created after the old fill was destroyed. Both were changed at once
(corner location, new fill before the destroy), so which of them broke the
block is not known. ``filler_placement`` after the same removal gave the same
unreadable block.

Results
-------

Runs n9 and n10 are the final ``eco/eco_route.tcl`` and
``eco/route_study.tcl``, n5 and n8 the same method one revision earlier.
``check_placement`` on n10 passes with 0 um displacement of every cell,
``check_antennas`` finds no violation, and no net with two or more pins is
left without a wire. The markers are the router's own count after each
iteration.

.. table:: Incremental detailed routes, before and after

   ======  ==========  ============  =========  ===================================  =========  =========
   run     change      method        nets       markers by iteration                 route min  peak GB
   ======  ==========  ============  =========  ===================================  =========  =========
   e1      322 cells   plain         638        2,246 / 1,798, stopped               82 (4 th)  25.6
   f7      205 cells   plain         270        1,307 / 1,102, DRT-1231              38 (8 th)  26
   f9      232 cells   plain         1,024      2,560 / 2,095, stopped               42 (8 th)  24
   f10     232 cells   all nets      66,776     17,034 / 2,068 / 1,387 / ... / 0     81 (8 th)  26.4
   n1      null        plain         10         stopped at 20% of iteration 0        9+         21.1
   n11     null        plain         10         stopped at 20% of iteration 0        7+         19.0
   n5      null        held          10         15 / 4 / 0                           2.1        7.1
   n9      null        held          10         15 / 4 / 0                           1.6        7.1
   n8      10 buffers  held          40         104 / 11 / 7 / 1 / 1 / 0             4.5        8.6
   n10     10 buffers  held          40         104 / 11 / 7 / 1 / 1 / 0             4.9        8.7
   ======  ==========  ============  =========  ===================================  =========  =========

A held route's session takes 3 to 7 minutes in all on 4 threads, of which
about a minute is reading the block and writing it as DEF to find the router's
patch rectangles. In the small edit 35 of the 40 rerouted nets came out with a
new wire and five with one of the same length and size, and no held net
changed. The 40 nets are 0.06% of the block's nets.

Not checked
-----------

- The sign-off DRC and LVS were not run on n9 or n10. The router's own check
  on a 40 x 30 um box of n5's saved block gave the 66 read-back markers of the
  untouched block and two more, corner spacing between the rerouted
  ``_000762_`` and the held ``net5081`` on M3. By the wires and the via
  definitions their corners lie 22.8 nm apart, over the 20 nm rule, so these
  are read-back markers too, but only the sign-off DRC settles it.
- Timing and parasitics after the reroute, and the spread of the change
  beyond ten buffers: the release 1.3 change (about 150 cells and a few
  hundred nets) was not routed here.
- A plain route of the null change to its end. n1, n2 and n11 were stopped
  in iteration 0, so the marker report of a plain route on this database and the
  number of nets that it changes were not seen.
- Which of the two changes behind run n7 cured the unreadable block.
