Release 1.2 candidate, run r12
==============================

Run r12 is the first build of the flow for release 1.2 (record "Clock stage
for release 1.2"): ``make signoff`` on a clean checkout of ``80021cd`` with an
empty build folder, 8 threads. It reached sign-off, which failed on four hold
items and on clock slew. It is not a release, and release 1.1 (``44d3d3b``,
run r11) stays the signed-off block.

Build
-----

.. table:: Stage times of r12 against r11 (wall clock, 8 threads, from the log files)

   ==========================  =====  =====  ==============================================
   stage                       r11    r12    result in r12
   ==========================  =====  =====  ==============================================
   synthesis to placement      7      8      placed database equal byte for byte to r11's
   clock stage                 9      13     2,068 + 10 hold cells, 7 + 123 crossing cells
   global route                30     4      138 hold buffers, no overflow
   detailed route              83     90     0 violations after seven iterations
   edit stage                  79     3      edits off, routed database passed on
   flavour pass, final, GDS    4      5      8 cells faster for setup, 4 slowed for hold
   hand-off views              5      6      ``MANIFEST.txt`` with 12 views
   up to the sign-off step     218    129
   ==========================  =====  =====  ==============================================

The detailed route went as in r11::

   5_route  17508  2022  1239  27  3  3  0 violations

Global route left setup at -2.6 ps and hold at +9.2 ps on its estimates, and
the flavour pass brought setup at SS to 0 on the extraction and hold at FF from
-11.3 to -2.3 ps, with one endpoint left that no flavour could slow further.

Sign-off
--------

The sign-off step of ``make signoff`` (``signoff run --record``) ended::

   FAIL  slack        32 of 36 items passed, 142 s
           fail hold/func/FF: -0.001516 ns (at least 0), pil_re[3] to u_front.u_ingress.port_re[3]_reg/D; 1 of 20509 endpoints miss, by 0.001516 ns in all
           fail hold/shift/SS: -0.006204 ns (at least 0), scan_in[7] to u_ahb_slave.ahb_rdata[13]_reg/SI; 1 of 20566 endpoints miss, by 0.006204 ns in all
           fail hold/shift/TT: -0.00924 ns (at least 0), scan_in[7] to u_ahb_slave.ahb_rdata[13]_reg/SI; 1 of 20566 endpoints miss, by 0.00924 ns in all
           fail hold/shift/FF: -0.011245 ns (at least 0), scan_in[7] to u_ahb_slave.ahb_rdata[13]_reg/SI; 3 of 20566 endpoints miss, by 0.01365 ns in all
   FAIL  clocks       14 of 16 items passed, 404 s
           fail slew/func/TT: 78.611 ps (at most 60), u_regs.aborted_count[22]_reg/CLK; 20 of 9730 pins over
           fail slew/shift/TT: 78.611 ps (at most 60), u_regs.aborted_count[22]_reg/CLK; 20 of 9730 pins over

and its closing verdict was ``SIGNOFF FAIL`` for ``lory_bfd``, with 26 items
passed and ``slack`` and ``clocks`` failed (the exact last line was in the
build folder's log, which was lost with the machine; see "Not done").

Every other check passed, among them setup, electrical, LVS, routing, DRC,
IR drop, power, bench, coverage and equivalence. The items that failed are
listed in ``signoff/pending`` with these figures. ``runs/signoff.csv`` keeps
run r11's figures, since r12 is not released.

Causes
------

All four misses trace to two changes of the clock stage, both read on the
final database and its SPEF.

Clock slew. The 36 clock pins over 55 ps at SS hang on four leaves, each still
a ``BUFx24``: ``clkbuf_5_31_0_core_clk_ungated_regs`` (13 sinks, worst
80.9 ps at SS), ``clkbuf_4_15_0`` and ``clkbuf_4_14_0`` of
``u_front.u_ingress.port_clk`` (7 and 6 sinks, 65.1 and 59.6 ps) and
``clkbuf_2_1_0__055682_`` (10 of 43 sinks, 59.6 ps). The first three are the
leaves whose far sinks the routed edit stage of r11 gave a second driver. The
two ``port_clk`` leaves carry port registers, so the sizing held them at the
builder's size, and the other two ended at the largest size. With the leaf
split gone nothing shortens their wires, and the sizing's 40 ps target on
placement estimates did not foresee their routed edges.

Hold at ports. Both hold misses start at an input port, whose budget counts
from the mean core register arrival. The port registers' tree was held at the
builder's ``BUFx24`` while the rest of the tree was sized, so at FF the port
registers now arrive well after the mean: ``port_re[3]_reg`` at 221.9 ps
against 154.3 ps, behind the slow leaf ``clkbuf_4_15_0`` (62 ps edge at the
pin). In shift, ``scan_in[7]`` enters the first flop of chain 7, a fabric
flop, whose clock now carries seven delay cells and arrives at 183.8 ps. The
hold repairs saw both paths with slack to spare on their estimates. The margin
study had already named ``u_ahb_slave.ahb_rdata[13]_reg/SI`` as the shift
view's worst case, 34 ps more optimistic on placement estimates than
extracted, and the shift margin was set from the endpoints near the margin,
which left it out.

Figures against r11
-------------------

.. table:: Run r12 against release 1.1 (run r11); sign-off figures at TT on the workload unless named

   ==========================================  ================  ================
   figure                                      r11               r12
   ==========================================  ================  ================
   clock network power (sign-off, TT)          5.733 mW          3.374 mW
   total power (sign-off, TT)                  43.39 mW          40.92 mW
   standard-cell area (sign-off)               10,741.3 um2      9,573.8 um2
   placed cells                                75,480            65,148
   hold cells, count / area                    11,751 / 856.6    2,216 / 161.5
   hold cells, share of cell area              8.0%              1.7%
   clock tree buffers, count / area            1,615 / 692.1     1,623 / 314.2
   dummy clock loads, count / area             749 / 92.5        0 / 0
   shift crossing cells, count / area          217 / 15.8        123 / 9.0
   logic cells, count / area                   51,237 / 5,487.4  51,275 / 5,492.2
   flops and latches, count / area             9,730 / 3,546.5   9,730 / 3,546.5
   setup slack at SS (sign-off)                +7.1 ps           +4.1 ps
   hold slack at FF, function mode             +5.0 ps           -1.5 ps
   hold slack, shift mode (worst corner)       >= 0              -11.2 ps (FF)
   clock slew at TT (limit 60 ps)              met               78.6 ps, 20 pins
   shift crossings after routing, SS / FF      +79.6 / +15.4 ps  +23.6 / +20.6 ps
   idle power, clock-stage estimate            2.69 mW, 15.2%    1.90 mW, 14.28%
   IR drop (limit 2.5%)                        1.96%             1.95%
   wire length                                 416,225 um        438,027 um
   ==========================================  ================  ================

Counts and areas by kind come from ``make cell-kinds`` on each final
database; the hold share from ``make hold-census``. The idle
figures are the clock stage's estimates with the tree built; the routed idle
power of r12 (``make check-idle-power``) was among the own checks that the
machine stop cut off, so it is not known. r11's routed figure was 2.46 mW and
14.73% with the tree's propagated clocks.

Where the cells went: the hold cells fell by 9,535 once chains ran leaf by
leaf and the margins followed the measured estimate error; the tree buffers
kept their count but lost 55% of their area to the sizing; the dummy loads
are gone; the crossing cells fell from 217 to 123 since the chains no longer
cross between clocks where they need not. The worst shift crossing after
routing (``reports/5_eco_shift_hold.txt``) is +23.6 ps at SS, narrower than
r11's +79.6 ps, and +20.6 ps at FF, wider than r11's +15.4 ps. The clock
stage's fabric delay stops where the crossings of the other direction would
fall under their 25 ps margin at either corner (record "Clock stage for
release 1.2", section on trial c30), so the slow corner keeps less than r11;
FF is the binding corner for hold.

Fix for the next build
----------------------

The slow leaves and the late port registers have one cure: the port
registers' leaves must be built for their loads like the rest of the tree,
with the tree builder clustering sinks by their capacitance and spacing
(``-sink_clustering_max_diameter``) so that no leaf spans 40 to 90 um, in
place of holding them at ``BUFx24``. The input paths from ports need a hold
margin that covers their own estimate error (34 ps in the margin study), for
example by a repair session restricted to port paths, or by the
shift margin being set from the worst endpoint rather than from those near
the margin. Neither was tried in this run.

Not done
--------

No release run, no ``signoff run --record`` of a release database and no DRC
window draws were made, since sign-off failed. The hand-off views of r12 were
built but not delivered. The own checks (``scripts/own_checks.sh``) were still
running when the machine that held the build folder was stopped; their results,
and the build folder with its databases and logs, were lost, so this record
gives no own-check result for r12. The figures above were read from the build
folder before that stop.
