Hold and slew ECO on the routed database
========================================

Run e1 takes the routed database of run f2 (``5_route.odb``) through the new
``eco`` stage, which sits between ``route`` and ``final`` and writes
``5_eco.odb``. It ran at commit ``8bff8e9`` on 4 threads, with
``flow/extract.tcl`` and ``flow/eco.tcl`` started directly on a copy of the
database, so the stamps of the earlier stages were not rebuilt. The stage
repairs what the whole sign-off run on f2 listed: hold at FF of -2.6 ps on four
scan-input endpoints and six signal slews at SS up to 5.1 ps over the 320 ps
limit.

Parasitics for each corner
--------------------------

The flow defines two corners, ``slow`` (SS) and ``fast`` (FF). A single
``read_spef`` without ``-corner`` gives the SPEF to the slow corner only, and
the fast corner then times on estimated wires. On f2's final database, with
the SPEF read once, the hold endpoints' nets read::

   net11796  slow  Wire capacitance: 0.1584-0.1584
             fast  Wire capacitance: 0.0390-0.0484
   _007751_  slow  Wire capacitance: 6.2214-6.2214
             fast  Wire capacitance: 5.6282-5.5155

Read once for each corner (``read_spef -corner slow`` and ``-corner fast``),
both corners get the extracted wires (0.1584 and 6.2214 fF at FF as well),
and the launch clock of the path into ``correct_sum[157]_reg`` arrives at
166.3 ps at FF in place of 158.6. The path then reads as sign-off does::

   9.1   52.0   48.6  214.9 v u_front.u_estimator.square_rows_sum[6]_reg/QN (SDFHx1_ASAP7_75t_L)
                              _007751_ (net)
         52.0    0.5  215.4 v u_front.u_estimator.correct_sum[157]_reg/SI (SDFHx1_ASAP7_75t_L)
   ...
                       -2.6   slack (VIOLATED)

The SDC also takes the port budgets from the clock arrivals that it finds
(``at_mean_arrival``), so the stage reads it after the SPEF. In that order
the stage's own timing of f2 gives exactly the sign-off figures: setup +10.3 ps
at SS, hold -2.6 ps at FF on four endpoints, and the same six slews at
``_072244_/B2`` to ``_072331_/B2``. The final stage now reads its SDC after
the SPEF too. It read it before, which is why its report on f2 gave -4.1 ps of
hold; run again on f2's final database with the new order, it gives +10.3 ps
and -2.6 ps. We did not reproduce the -46.7 ps of the earlier attempt, whose
script was not kept.

Extraction rewrites the wires
-----------------------------

The first e1 try extracted in the ECO session itself. Its detailed route then
reached 751,198 violations at 30% of the first iteration and was stopped. On
``5_route.odb`` the wires hold 3,081,361 entries before ``extract_parasitics``
and 564,302 after it, so extraction rewrites the routed wires of the database
that it works on. The stage now extracts ``5_route.odb`` in a session of its
own (``flow/extract.tcl``, which saves only the SPEF) and extracts the
repaired database only after ``5_eco.odb`` has been written.

Repair and reroute
------------------

On the extracted parasitics, ``repair_design`` and ``repair_timing -hold``
(margin 10 ps) gave::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 311 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -2.572 |  -4.251 | u_front.u_estimator.correct_sum[157]_reg/SI
       final |       0 |     321 |            0 |    +0.1% |  10.011 |   0.000 | u_front.u_ingress.s1_data[20]_reg/SI
   [INFO RSZ-0032] Inserted 321 hold buffers.

The 311 endpoints are those under the 10 ps margin, the four true violations
among them. No endpoint was left, so no extra delay cell went in. With every
other cell locked, detailed placement moved the 322 new cells by 8.1 um at
most, and the 638 nets whose pins changed or moved lost their wires. Pin
access found every pin (``#stdCellPinNoAp = 0``), so DRT-1231 did not occur.

Detailed route
--------------

The detailed route did not converge. Each iteration covers the whole die at
4 threads, and the violations fell only slowly::

   0th  39 min  2,246 violations      1st  43 min  1,798 violations

   Viol/Layer          M1     M2     M3     V5
   CutSpcTbl            0      0      0      2
   EOL                  0      2      0      0
   Metal Spacing      927    831      3      0
   Short                0     20      1      0
   eolKeepOut           0     12      0      0

The M1 spacing count went from 931 to 927, where f2's full route cleared its
own 223 in three iterations. The wire length grew from 414,956 um to
415,264 um, so the nets that kept their wires were not rerouted. The process
was stopped 95 minutes in, during the 2nd iteration, at 25.6 GB peak, to free
the memory for the detailed route of the sign-off run f3, so no ``5_eco.odb`` and no timing after the
change exist. The router writes its marker report only at the end, so the
markers were not seen. Our reading, not yet checked, is that the new cells'
pins stand against the vias and M2 wires of neighbouring nets that kept their
wires, which the router does not rip up. The next attempt also destroys the
wires of every net whose shapes lie over a new or moved cell, or of the nets
that the markers of a short first route name, and routes again.

.. table:: Run e1, before (f2) and after the ECO

   ==============================  ===========  ==================================
   figure                          before       after
   ==============================  ===========  ==================================
   setup WNS at SS                 +10.3 ps     not reached
   hold WNS at FF                  -2.6 ps      +10.0 ps in the repair's own view
   hold TNS at FF                  -4.3 ps      0 in the repair's own view
   hold endpoints failing at FF    4            not reached
   max slew violations at SS       6 pins       not reached
   cells added                                  322 (1 slew and 321 hold buffers)
   nets rerouted                                638
   detailed route                               ended at 95 min, 2nd iteration
   router violations               0            1,798 after the 1st iteration
   ==============================  ===========  ==================================

The before column is the stage's own timing on the extracted f2 database. The
repair's own view times the new nets without wires
(``EST-0027 no estimated parasitics. Using wire load models``), so its
figures are not the result.

Not run or not checked: the stage through ``make`` from rebuilt stamps (only
``make -n`` was run), the final stage on an ECO database, a ``signoff run`` on
the result, the shift-mode hold misses (which this ECO does not address), and
the two fallbacks of the stage (a delay cell for an endpoint that the repair
leaves, and a second route after DRT-1231), which e1 did not need. Until the
route converges, ``make final`` stops at the ``eco`` stage on this database.

ECO by flavour (run e2)
-----------------------

Two faults of e1 decided the next form of the stage. Its violation counts were
read through ``with_output_to_variable``, which runs its body in a scope of its
own and hides the error, so inside a procedure it returned no report at all.
Run on ``d83ae7d``, the stage therefore counts no violation on any database
and saves it unchanged. And a reroute around new cells did not converge. The
stage of ``1afa0b5`` captures reports in the caller's scope, stops on an error,
and makes only changes that keep every footprint and wire: early clock subtrees
are slowed by flavour on the routed wires (the clock stage's own balance), hold
misses are mended by a slower flavour of the launch flop and the cells on the
failing path where the setup slack through them keeps 25 ps, and a net over
its slew limit gets a faster flavour of its driver. A pass that would put the
rest of the tree in LVT for power, as far as the insertion allows, is undone
whenever an endpoint at SS loses its 8 ps of setup slack. Buffer repair with a
reroute is kept in the script but off.

Run e2 is that stage on the same copy of f2's routed database, started
directly on 8 threads. Its report::

   clock balance: round 0, sinks 238.1 to 344.9 ps, skew 106.8
   clock balance: round 4, sinks 259.3 to 344.9 ps, skew 85.6
   clock balance: round 0 undone, it failed the check
   eco: hold round 0, 1 cells on failing paths, 1 slowed
   eco: slew round 0, 1 drivers of nets over the limit, 1 made faster

.. table:: Run e2, before (f2) and after the ECO

   ==============================  ===========  ===========
   figure                          before       after
   ==============================  ===========  ===========
   hold WNS at FF                  -2.6 ps      0 failing
   hold endpoints failing at FF    4            0
   max slew violations at SS       6            0
   max slew violations at FF       4            0
   setup endpoints failing at SS   0            0
   clock skew at SS (report)       105.4 ps     84.8 ps
   clock skew at FF (report)       95.8 ps      88.0 ps
   insertion at SS (report)        362.2 ps     362.1 ps
   port spread at SS / FF          11.3 / 9.9   11.3 / 9.9
   cells changed                                9 tree cells, 1 hold, 1 slew
   ==============================  ===========  ===========

The timing rows are the stage's own, on the SPEF of ``flow/extract.tcl`` read
for each corner, and the clock rows are ``scripts/clock_report.tcl`` at each
corner on the saved database with the same SPEF. The power pass was undone in
its first round, so e2 saves no power. An earlier trial of the same stage with
the check on failing endpoints only, in place of the 8 ps margin, kept four
rounds (440 tree cells to LVT) and read 15.3% of idle power in
``make check-idle-power`` against f2's 15.6%, with setup at SS left at
+0.02 ps, which is why the margin was added.

Not run on e2: fill, final extraction, GDS and a ``signoff run``. A flavour
swap changes the implant of the cell, and fill, which follows the ECO, takes
its implant from its neighbours, so no sliver is expected, but only the
sign-off DRC on a later run shows it.
