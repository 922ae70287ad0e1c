First route and first whole sign-off run
========================================

Run f2 is the first routed database of the full design. Synthesis and
placement ran at commit ``f898f3f`` (RTL of ``70446ed``, the RTL that is now
frozen), the clock stage, global and detailed routing at ``7601791`` (the
clock stage of run c5), and the final stage with its ECO at ``be2b0a7``. Every
stage ran on 8 threads. ``signoff run`` then ran whole on the result, with
``--record``, and the project's own checks ran on the same database through
``scripts/own_checks.sh``.

Routing
-------

Global routing had no overflow and used 18.7% of the resources (M2 38%, M3
36%), and setup after its repair was -0.4 ps with hold at +9.7 ps. Detailed
routing took 75 minutes and 24 GB and converged in seven iterations::

   0th 17132   1st 2120   2nd 1349   3rd 42   4th 4   5th 4   6th 0 violations
   Total wire length = 414956 um.   Total number of vias = 693477.

Two earlier trials stopped on faults of our own. The first global route stopped
at the flow's own supply check on 70 repair buffers that had no supply
(``global_connect`` was missing after the incremental repair). The first final
stage stopped with ``DPL-0050 No fillers found for RVTN``, because fill was
offered in LVT only; it is now offered in every flavour. Two detailed routes,
one on the RTL before the review fixes and one with the first clock tree (run
f1), were stopped at their second iteration to free memory once better inputs
existed.

ECO on the routed database
--------------------------

The first whole run could not read the final netlist::

   ERROR: Cannot add cell `\clock_sram_0' because a signal with the same name was already created

The clock stage names each SRAM clock buffer and its output net alike. The
ECO stage (``flow/lory_bfd/eco.tcl``) renames the 15 nets, which changes no
wire. A first version of the ECO also repaired hold and slew on extracted
parasitics. In that session the fast corner showed no wire delay on most nets
and reported -46.7 ps of hold on 1,508 endpoints, the repair buffers moved
3,269 nets, and the incremental global route then stopped with
``GRT-0116 Global routing finished with congestion``. That repair was dropped,
so the last hold and slew misses below remain.

Sign-off
--------

.. table:: Whole sign-off run on f2 (``signoff run``, figures from its report)

   ===========================  ===========================================  =========
   item                         result                                       limit
   ===========================  ===========================================  =========
   setup, func, SS              +10.3 ps                                     0
   hold, func, FF               -2.6 ps on 4 scan-input endpoints            0
   hold, shift, SS and FF       -173 ps and -146 ps on 53 to 59 endpoints    0
   clock slew, TT               172.7 ps, 314 of 9,730 clock pins over       60 ps
   signal slew, SS              6 pins over, worst 0.325 ns                  0.32 ns
   port buffers                 10 input ports without a buffer              none
   IR drop                      1.97% (13.8 mV)                              2.5%
   power, workload              44.1 mW (clock 6.5 mW, leakage 2.2 mW)
   routing, DRC, LVS            0 router markers, 0 DRC, LVS clean           0
   placed cells, utilization    70,928 cells, 10,491 um2, 59.1%
   logic cells                  56,372 (60,630 synthesized)
   ===========================  ===========================================  =========

Equivalence, crossings, placement, macros, the power grid, routing, antennas,
power, IR drop, DRC, LVS, corners, parasitics and the constraint checks passed.
The structure check wanted the scan lockup latch and the constant top bit of
``rpt_data`` listed, which the configuration now does with their reasons; a
run of that check alone then passed. The gate-level runs all failed on a
testbench fault (the command loop read past the end of its script in the time
step of ``$finish``, which zero-initialized simulation hid), so gate-level
simulation was run again after the fix; its result is in the README.

The clock stage that met the skew target on placement estimates misses it on
the routed database. The own clock report on the extracted parasitics gives::

   FAIL skew: 105.4 ps (limit 80), earliest 232.2 at u_front.u_estimator.square_operand[19]_reg/CLK,
        latest 337.6 at u_front.u_ingress.s1_beam[0]_reg/CLK, flop mean 294.0
   FAIL insertion: 362.2 ps late arrival at the latest core sink (limit 350)
   PASS port_spread: 11.3 ps about the mean 293.2 over 216 port registers (target 25)
   PASS hold_buffers: 5.4% of 10491 um2 standard-cell area (568 um2, limit under 10%)
   PASS slvt: 10.1% of 70928 cells (limit 35%)

At FF the skew is 95.8 ps and the insertion 271.6 ps. The far moves of the
clock stage, which put flops on tree nets up to 150 um away, are also the
cause of the clock-slew misses. The own idle-power check gives 15.6% of full
load (2.66 mW against 17.0 mW at TT), over its limit of 15%, and the scan
shift (8 chains), four-state and floorplan checks pass.

A second whole run at ``29527de``, with the pending rows brought up to date
and the two structure entries listed, ended ``SIGNOFF OPEN lory_bfd (not
signed off): 25 passed; open: slack, clocks, electrical``, and its figures are
the ones in ``runs/signoff.csv``.

Not run or not checked: hold repair after routing (dropped, see above), a
clock tree rebuilt for the routed wires, and the hand-off views' use at a top
level.
