Placement timing: from -823 ps to met at the slow corner
=========================================================

These runs took the one-lane block through ``make place`` (synthesis,
floorplan, power grid, global placement, scan stitching, detailed placement)
and read setup at SS (0.63 V, 100 C) with 5% late derate, 28 ps uncertainty,
ideal clocks and wires estimated from placement. The flow writes the worst
paths to ``build/flow/reports/3_place.timing.txt``. The target for this stage
was a worst slack within 5% of the 941.18 ps period (no worse than -47 ps).

First placement
---------------

The first placed run missed by 823 ps::

   wns max -823.3
   tns max -665307.6
   Startpoint: u_front.u_estimator.g_lane[0].u_lane.value[0][7]_reg
   Endpoint: u_front.u_estimator.g_lane[0].u_lane.partial_high[2][24]_reg
        10   23.6  134.6   63.8  134.2 ^ _098517_/Y (BUFx2_ASAP7_75t_SL)
        ... seven more BUFx2 in series ...
         2    2.1   17.2   28.1 1333.5 v _100794_/Y (MAJx2_ASAP7_75t_SL)

Two causes showed in nearly every failing path. ABC had buffered high-fanout
nets as chains of BUFx2 (seven or eight in series, 400 to 550 ps), which the
placer never rebuilt. And the first product stage of the estimator lane ended
in a ripple carry (ten MAJx2), so it held far more than half of a 21 x 21 bit
product. The control state machine (``u_ctrl.state``) showed the same buffer
chains.

Fixes and their effect
----------------------

.. table:: Placed setup at SS, one lane

   =====  ============================================================  ==========  ===========
   run    change                                                        WNS (ps)    TNS (ns)
   =====  ============================================================  ==========  ===========
   1      first placement                                               -823        -665
   2      timing-driven global placement                                -563        -398
   3      Booth and carry-save trees in synthesis, synthesis buffers    -451        -339
          stripped at the floorplan, EESM and lane restructuring begun
   4      estimator pass two by the subband identity (no 21 x 21        -254        -132
          products), pilot-buffer and lane pipelining
   5      EESM leading-one tree, registered log-table index             -213        -59
   6      setup repair after detailed placement                         -4          0.006
   =====  ============================================================  ==========  ===========

Run 5 left three kinds of path, all in the front end and control: the write
buffer's head pointer fanning out to every entry mux ahead of the bank write
data (-213 ps), the carry-save accumulators of the lane (-73 ps) and the
rescan compare feeding the control state (-95 ps). Setup repair after detailed
placement (run 6) recovered all of them within the target::

   wns max -4.2
   tns max -5.9
   endpoints below -47 ps: 0

By unit, the worst slack after run 6 was: ingress 0.1 ps, pilot buffer 64.9,
estimator 0.2, EESM 2.5, control -1.2, report 73.4, register bridge 439 ps and
more.

Run 6 is ``make ci`` on a clean checkout of commit ``33bf8db``
(``build/flow/reports/3_place.timing.txt`` and ``floorplan.txt`` there). The
next commit, ``e7c595d``, registered the bank accesses and the ranking compares
to win margin for the tree; ``make ci`` on it (run p7) gave WNS -5.9 ps and
TNS -10.8 ps, with 56,529 logic cells and a core of 244.8 x 122.0 um.

What is still open
------------------

The placed design of run 6 has 8,872 scan flops and 8,429 um2 of standard
cells after the scan swap, on a core of 242.0 x 121.5 um at 53% starting
utilization (55% after placement, 16,286 um2 with the SRAMs). Hold
at the fast corner reads -9.7 ps with ideal clocks and is left to the clock
tree stage. Nothing here has a clock tree, extracted wires or routing, so the
margin of a few picoseconds is not a sign-off figure. Control and the pilot
buffer were being pipelined further to win margin for the tree.
