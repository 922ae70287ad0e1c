Routed ECO runs f9 and f10: shift-mode hold, far clock sinks, full reroute
========================================================================

Runs f9 and f10 take on the three items that run f5 left open, each at its
cause, on a copy of f5's build folder (synthesis through detailed routing are
f5's, and were found up to date):

- hold in the shift mode on 49 D pins of ``u_regs`` fed from the fabric side of
  the register bridge;
- clock slew at TT on 34 pins behind five leaf nets whose sinks the clock stage
  had moved 40 to 95 um from their driver;
- the port-register spread at SS, whose worst register,
  ``u_front.u_ingress.pil_ready_reg``, hangs 65.3 um from its leaf driver.

Run f7 (record "Routed ECO run f7") had tried the same with ``HB4xp67`` delay
cells on every D pin, and its incremental detailed route did not converge.

Shift-mode hold: why a clock delay alone cannot serve
------------------------------------------------------

In shift the tester drives both clock pins from one clock. On f5's database,
with ``scan_en`` free and hold within one clock left to the function view
(the view of ``flow/eco_shift.tcl``), the worst paths between the clocks are
(scratch session on the f5 database, SPEF of ``5_eco``)::

   fabric to core  -131.8 ps SS  -108.0 ps FF  u_ahb_slave.bridge_addr[14]_reg/QN -> INV -> u_regs.address[14]_reg/D
   core to fabric  +183.0 ps SS  +125.9 ps FF  scan_in[7] -> port buffer -> u_ahb_slave.ahb_rdata[13]_reg/SI
                   +220.9 ps SS  +127.2 ps FF  u_regs.bridge_rdata[15]_reg/QN -> INV -> u_ahb_slave.ahb_rdata[15]_reg/D

Both directions have paths of one register and one inverter, so a delay on
the fabric clock moves slack from one side to the other: their sum is 51 ps at
SS and 18 ps at FF, and the 5% derate on each added clock cell takes more of
it. A scratch session that added ``BUFx24`` (SLVT) cells one at a time at the
fabric clock pin reached, after nine, +34.5 / +4.8 ps fabric to core and
-1.9 / +0.1 ps core to fabric (SS / FF); ``BUFx4``, ``BUFx6f``, ``BUFx12`` and
``BUFx2`` chains crossed over alike. So the ECO delays the fabric clock only as
far as the core-to-fabric side keeps a margin, and gives the fabric-to-core D
pins the rest as delay cells of their own.

What the stage does
-------------------

``flow/eco_edit.tcl`` (commits ``803df16`` and ``65af5e0``; settings in
``flow/lory_bfd/eco.tcl``) reads the routed database with the shift
constraints, ``scan_en`` free and hold within each clock left out, and:

1. adds ``BUFx4_ASAP7_75t_SL`` cells at the ``fab_clk`` pin, placed by its
   loads, one at a time, and stops where one more, taking as much as the most
   that one has taken, would leave the worst core-to-fabric hold under 25 ps
   at either corner;
2. gives each fabric-to-core D pin still under 20 ps at either corner
   ``BUFx2_ASAP7_75t_R`` cells before it until it has 20 ps at both;
3. gives each clock leaf net with a sink edge over 50 ps at SS, or a port
   register over 50 um from its driver, a second driver of the same cell for
   its sinks further than 20 um (as in f7);
4. legalizes only the new cells, reroutes the changed nets globally, and then
   routes every net again from its guides (below).

Only cells that the platform and this flow's ``dont_use`` allow are used;
f7's ``HB4xp67`` is barred by both.

Edits (``reports/5_edit.txt`` of f10, estimated wires on the new nets)::

   Shift-mode hold between the clocks, scan_en free (worst fabric-to-core, core-to-fabric; ps)
     before                         SS  -126.7   181.5   FF  -106.4   125.2
     after the fabric clock delay   SS    -5.9    44.2   FF   -29.3    38.3
     after the D pin delay          SS    99.0    44.2   FF    20.5    38.3
   6 delay cells (BUFx4_ASAP7_75t_SL) on fab_clk, core-to-fabric margin 25.0 ps
   217 delay cells (BUFx2_ASAP7_75t_R) on 49 D pins, margin 20.0 ps
   9 leaves split (the nine nets of f7)
   cells new or moved                                   232

Legalization moved the new cells by at most 5.7 um.

Detailed routing
----------------

Run f9 (``803df16``) rerouted incrementally the 298 nets whose pins changed,
and also the nets of the 404 cells beside the changes (697) and the nets with
an M1, V1, M2 or V2 wire over them (29), so that no old wire or access point
met a new cell. Its first iteration, over the whole die as in f7, ended with
2,560 violations, among them 318 M1 and 773 M2 spacing, and its second was
at 2,095 when it was stopped (21 minutes an iteration, 8 threads, 24 GB).
Incremental routes on this flow's databases have now kept over a thousand M1
and M2 spacing violations three times, with other cells and other nets each
time: run e1 (1,798 after two passes), run f7 (323 M1 and 767 M2 after its
first iteration) and f9. That points to the routes read back from the database
rather than to the edits; the cause is inferred, not shown.

Run f10 (``65af5e0``) keeps the incremental global route for the changed nets
and then removes the wires of every net, so that the detailed route starts
from the guides alone, as the route stage's does. It converged::

   iteration   0       1      2      3    4   5   6
   violations  17,034  2,068  1,387  15   3   3   0
   81 minutes on 8 threads, peak 26.4 GB

f5's route stage on the same placement went 16,812, 1,986, 1,376, 38 and
ended at 0 in about 75 minutes.

Flavour pass
------------

On the extraction of the rerouted database the flavour pass of f5 left one
clock-gate enable at -1.7 ps at SS (``u_front.u_ingress.d_slot[1]_reg`` to
``clock_gate_7/ENA``). Nothing in that pass sped a path up, so it now mends
setup misses at SS by moving the cells of a failing path to the next faster
flavour where their hold slack keeps 15 ps (``flow/eco.tcl``, commit
``8243b45``, which also made the edits and the flavour pass stages of their
own). On f10 (``reports/5_eco.txt``)::

   setup WNS at SS (ps)                      0.0        0.0
   hold WNS at FF (ps)                      -0.2        0.0
   13 cells made faster for setup, 1 slowed for hold and 0 drivers made faster for slew by flavour

``flow/eco_shift.tcl`` on the result (``reports/5_eco_shift_hold.txt``)::

   # 44 endpoints listed, 0 failing; worst 79.6 ps at SS, 15.4 ps at FF

The 5_edit database of f10 was built at ``65af5e0``; the edit stage's inputs
are the same at ``8243b45``, whose stamp for the new stage was written on the
kept database, so only the flavour pass ran again there.

Sign-off
--------

``make handoff`` on ``8243b45`` built the final database, the GDS and the
hand-off views from f10's ECO result. ``make signoff`` on a clean checkout of
``bd9aeb4`` (``signoff/pending`` empty), with that build folder, rebuilt no
stage and ended::

   SIGNOFF PASS lory_bfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before it, a timing-only run (``--only timing`` on ``8243b45``, with f5's three
pending rows still listed) had failed only because nothing failed under those
rows any more::

   FAIL  slack   fail pending/hold/shift/*: nothing fails under the pending row lory_bfd:slack:hold/shift/*: remove the row
   FAIL  clocks  fail pending/slew/*/TT: nothing fails under the pending row lory_bfd:clocks:slew/*/TT: remove the row

.. table:: Before and after (sign-off figures, clock report on the final database and its SPEF)

   ==============================  ===================  ===================
   figure                          run f5               run f10
   ==============================  ===================  ===================
   setup, SS                       +5.6 ps              +7.1 ps
   hold, worst mode and corner     -131.8 ps (shift)    +5.0 ps (FF)
   shift crossings, SS / FF        -131.8 / -108.0 ps   +79.6 / +15.4 ps
   clock slew                      86.8 ps (TT)         48.0 ps
   skew, SS / FF                   58.3 / 58.7 ps       36.3 / 50.6 ps
   insertion, SS / FF              323.8 / 232.1 ps     325.3 / 232.2 ps
   port-register spread, SS / FF   27.8 / 22.2 ps       15.5 / 18.2 ps
   hold buffers                    8.0%                 8.0%
   SLVT share                      9.4%                 8.6%
   placed cells                    75,248               75,480
   cell area                       10,721 um2           10,741 um2
   static IR drop                  1.97%                1.96%
   router markers, DRC, LVS        0, pass, pass        0, pass, pass
   ==============================  ===================  ===================

The sign-off notes of the run say that the DRC deck ran on 65 of the die's
325 windows and that 29,022 markers in 16 rules that stock blocks also break
were not judged; these are the tool's own sampling and rule set.

The layout picture is ``runs/img/routed_f10_8243b45.png``.

What is left
------------

- The worst shift-mode crossing into the core keeps +15.4 ps at FF. The
  margin is bounded by the crossings back into the fabric, which the fabric
  clock's delay uses up to 25 ps (estimated); more room would need delay
  cells on those crossings too.
- The edit stage now routes every net again, about 81 minutes on 8 threads,
  because three incremental routes did not converge; why they did not is
  inferred, not shown.
