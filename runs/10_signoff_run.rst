Whole sign-off run f5 from a clean checkout
============================================

Run f5 is ``make signoff`` on a fresh clone of ``3dc423a`` with an empty build
folder, on 8 threads. It is the first run that builds every stage from the
committed files in one go, from synthesis to the hand-off views, and then runs
``signoff run`` whole with ``--record`` and our own checks on the same
database. Two earlier runs of this kind (f3 at ``d83ae7d`` and f4 at
``1afa0b5``) were cut off in detailed routing when the machine was stopped,
and left nothing.

Stages
------

.. table:: Stage times of f5 (wall clock, 8 threads)

   ==========================  ==========  ================================================
   stage                       minutes     result
   ==========================  ==========  ================================================
   synthesis to placement      7           53% starting utilization, outline 244.6 x 122.0 um
   clock tree and shift hold   11          29 far flops buffered, skew 50.0 ps on estimates
   global route                31          no overflow, setup -1.6 ps, hold +9.5 ps
   detailed route              74          0 violations after seven iterations
   ECO, final, GDS             4           nothing to repair, 42 tree cells to LVT
   hand-off views              5           ``MANIFEST.txt`` with 12 views
   ``signoff run``             24          see below
   own checks                  22          see below
   ==========================  ==========  ================================================

Detailed routing peaked at 24.2 GB and converged as in f2::

   0th 16812   1st 1986   2nd 1376   3rd 38   4th 1   5th 1   6th 0 violations
   Total wire length = 416084 um.   Total number of vias = 713685.

The ECO stage found nothing to repair on the routed wires (setup, hold, slew
and capacitance all met at SS and FF with extracted parasitics). Its flavour
pass slowed 42 tree cells above early sinks to LVT and undid a second round
that failed its setup check.

Sign-off
--------

``signoff run`` ended::

   SIGNOFF FAIL lory_bfd (not signed off): 25 passed; failed: slack, electrical; open: clocks

Slack and electrical failed only because rows of ``signoff/pending`` that f2
needed no longer fail here (hold at FF in the function mode, signal slew and
port buffers), and the tool asks for those rows to be removed. What still
fails is listed:

.. table:: Sign-off items of f5 against f2

   ===========================  ==========================================  ==========================================
   item                         f2                                          f5
   ===========================  ==========================================  ==========================================
   setup, func, SS              +10.3 ps                                    +5.6 ps
   hold, func, FF               -2.6 ps on 4 endpoints                      met
   hold, shift                  -173 ps at SS on 53 endpoints               -131.8 ps at SS, -108.0 ps at FF,
                                                                            49 endpoints
   clock slew, TT               172.7 ps, 314 of 9,730 pins over 60 ps      86.8 ps, 34 of 9,730 pins over
   signal slew                  6 pins over                                 met
   port buffers                 10 inputs without a buffer                  met
   routing, DRC, LVS            clean                                       clean
   IR drop, power               pass                                        pass, 43.7 mW
   die area (goal 31,500 um2)   31,449 um2                                  31,449 um2
   ===========================  ==========================================  ==========================================

Shift-mode hold
~~~~~~~~~~~~~~~

All 49 endpoints are D pins of ``u_regs`` registers fed from the fabric side
of the register bridge (``u_ahb_slave.bridge_addr``, ``bridge_wdata`` and
``bridge_write``) through one inverter::

   0.1066 ^ u_ahb_slave.bridge_addr[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.1753 v u_regs.address[14]_reg/D (SDFHx1_ASAP7_75t_L)
   0.2946 ^ u_regs.address[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -0.1318   slack (VIOLATED)

The shift hold session of the clock stage never saw them. It reads the shift
constraints, which hold ``scan_en`` at 1, and with that case the scan cell's D
checks drop out of the flow's timing, while sign-off still times them. The
same paths read -126.7 ps at SS and -106.4 ps at FF in a session on the f5
database with ``scan_en`` left free. The mirror crossing from the core into
the fabric (``u_regs.bridge_rdata`` to ``u_ahb_slave.ahb_rdata``) has +125.8 ps
at FF, so the two trees leave a window of only 19 ps at FF, and a delay at the
fabric clock's entry cannot open it: a chain of twelve SLVT buffers there gave
-2.7 ps and +6.6 ps at FF, because the early and late derates on the chain
take 10% of its delay out of the window. The fix is hold repair in the shift
view on those crossings with ``scan_en`` free, in the clock stage.

Two clock-stage trials on the f5 placement weighed that fix. Run c22 repaired
the shift view with ``scan_en`` free and every path in view, and at its 30 ps
margin it buffered the D pins of the whole core (11,736 endpoints, 12,513 hold
buffers, +5.2% area) and still ended at -77.8 ps on ``u_regs.address[12]``.
Run c23 left the paths within one clock to the function view's repair and
repaired only those between the two clocks: 51 endpoints, 701 hold buffers,
+31.7 ps on placement estimates. Both trials also gave each of the seven
leaf nets wider than 40 um a second driver of the same cell for its far half
of sinks, the fix that the clock slew below asks for. Run c23 was taken on
to global route, whose repair at a 20 ps hold margin added 5,335 hold buffers
(f5 had 5,062) and whose incremental route then stopped with
``GRT-0116 Global routing finished with congestion``. Its congestion was not
examined, neither trial reached detailed routing, and the flow of this release
contains neither change.

Clock slew
~~~~~~~~~~

The 34 clock pins over 60 ps at TT hang on five leaf nets whose sinks spread
45 to 88 um, each driven by a ``BUFx24``. The worst is
``clknet_6_54__leaf_ingress_clk_regs`` (11 sinks over 87.7 x 8.1 um, 86.8 ps).
The same spreads exist at the clock stage, whose placement estimates do not
show the slew. Seven leaf nets spread more than 40 um there.

Own checks
----------

``scripts/own_checks.sh`` ended with 16 passed and 2 failed. Its summary,
shortened::

   PASS scan_shift SCAN SHIFT PASS: 8 chains, 1377 shift cycles
   FAIL four_state check-four-state-fails: no inverter drives rpt_valid
   PASS idle_power IDLE POWER PASS: standard-cell idle power 14.6% of full load (limit 15%)
   PASS floorplan check_floorplan caught every planted fault
   PASS clock_skew SS skew: 58.3 ps (limit 80) ... flop mean 270.8
   PASS clock_insertion SS insertion: 323.8 ps late arrival at the latest core sink (limit 350)
   FAIL port_register_spread SS port_spread: 27.8 ps about the mean 269.0 over 216 port registers
        (target 25), worst u_front.u_ingress.pil_ready_reg/CLK
   PASS hold_buffer_share SS hold_buffers: 8.0% of 10721 um2 standard-cell area
   PASS slvt_share SS slvt: 9.4% of 75248 cells (limit 35%)
   PASS clock_skew FF skew: 58.7 ps (limit 80)
   PASS clock_insertion FF insertion: 232.1 ps
   PASS port_register_spread FF port_spread: 22.2 ps about the mean 190.0

The four-state check itself passed (602 edge checks, no unknown control
output). What failed is its planted-fault case, which looked for an inverter
driving ``rpt_valid`` and found the output buffer that the floorplan now puts
on every port. The case script follows output buffers back to the inverter
since, and on the f5 netlist the spoiled copy fails the check as it must
(``rpt_valid x``). The port-register spread misses at SS only, and its cause on
the routed tree was not traced.

Idle power is 2.44 mW against 16.7 mW of full load at TT, 14.6%, within the
15% limit. Skew and insertion meet their limits at both corners, the first
routed run to do so; f2 read 105.4 ps and 362.2 ps at SS.

.. table:: Own checks of f5 against f2

   ============================  =================  =================  ========
   check                         f2                 f5                 limit
   ============================  =================  =================  ========
   skew, SS and FF (ps)          105.4, 95.8        58.3, 58.7         80
   insertion, SS (ps)            362.2              323.8              350
   port spread, SS and FF (ps)   11.3, 9.9          27.8, 22.2         25
   hold buffers                  5.4%               8.0%               10%
   SLVT share                    10.1%              9.4%               35%
   idle power                    15.6%              14.6%              15%
   ============================  =================  =================  ========

At the release commit
---------------------

The release commit ``40b9db5`` removes the pending rows that f5 no longer
needs, adds the port-register spread row and mends the four-state case
script. ``make signoff`` on a clean checkout of it, with f5's build folder,
rebuilt no stage and ran the checks again::

   SIGNOFF OPEN lory_bfd (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 14 passed, 1 open, 0 failed

Not checked
-----------

The gate-level, equivalence and mutant checks ran inside ``signoff run`` only.
The idle power breakdown by branch was not repeated on this database. Hold in
the shift view was read with ``scan_en`` free in a scratch session, not by a
committed script.
