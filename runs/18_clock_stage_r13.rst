Clock stage after run r12
=========================

Run r12 (record "Release 1.2 candidate, run r12") missed sign-off on clock
slew at TT behind four slow leaves and on hold at two paths from input ports.
This record gives the two flow changes made for them (``02cd2dd``) and the
clock-stage trials that decided what the next build, run r13, takes. All
trials start from the same placed database, built by ``make place`` at
``9f51e9c`` (byte for byte the placement of r11 and r12), and were judged on
placement estimates with ``scripts/clock_report.tcl``, ``make hold-census``,
``make cell-kinds`` and ``scripts/idle_power.py`` on the clock stage's
database and netlist.

Changes in ``02cd2dd``
----------------------

Leaves still slow once sized. After the sizing, a leaf whose slowest load
edge at SS is still over ``leaf_split_limit`` (40 ps, the sizing target), or
with a sink more than ``leaf_split_far`` (50 um) from its driver, has its
sinks beyond ``leaf_split_near`` (20 um) moved to a second buffer of the same
cell, beside them, driven from the same net; where every sink is that far, the
driver itself moves to the centre of its sinks (``split_slow_leaves`` in
``flow/clock_balance.tcl``). The clock stage's log gives the slowest load edge
of any buffer-driven tree net before and after, with the number over 40 ps.

Hold margin on paths from data inputs. The constraints of both modes take
``flow_input_hold`` (ps) off the minimum input delay of every data input
(pilot, report-ready, AHB and scan inputs; not the resets or the scan
controls). The three hold repairs of the flow (clock stage, shift view, global
route) set it to ``input_hold_margin`` = 25 ps, and each stage's timing report
is made after reading the constraints again with it unset, as sign-off reads
them. The 25 ps comes from the margin study (record "Hold cells and clock
power of run r11"): the worst optimism of an endpoint fed by a port was
-34.4 ps, ``scan_in[7]`` to ``u_ahb_slave.ahb_rdata[13]_reg/SI``, and
10 + 25 ps covers it in the shift view, 13 + 25 ps in the function view.

Trials
------

.. table:: Clock-stage trials after r12, estimates from placement (ps, SS / FF)

   =====  ======================================================  =======  ===========  =========  ============  ==========  ==================
   trial  change                                                  threads  skew         insertion  port spread   hold cells  idle (TT)
   =====  ======================================================  =======  ===========  =========  ============  ==========  ==================
   c33    r12's clock stage (``80021cd``)                         4        68.5 / 77.1  330.7      24.8 / 24.9   1.6%        1.90 mW, 14.28%
   c34    ``02cd2dd`` with the port registers' tree sized         4        66.5 / 70.6  330.4      28.3 / 29.1   1.9%        1.79 mW, 13.55%
   c35    ``02cd2dd`` (the clock stage of run r13)                8        70.7 / 73.7  331.2      25.2 / 21.4   2.1%        1.96 mW, 14.4%
   c36    c35, port-register moves again after the split          8        n/a          n/a        n/a           n/a         n/a
   c37    c35, a 60 ps target for buffers driving no flop         4        65.4 / 72.0  363.9      24.5 / 20.9   2.0%        1.91 mW, 14.3%
   =====  ======================================================  =======  ===========  =========  ============  ==========  ==================

Idle is ``scripts/idle_power.py`` on the stage's netlist and database with
parasitics estimated from placement, standard cells, as a share of the full
workload; the c33 row is from record "Release 1.2 candidate, run r12". Hold
cells are the share of standard-cell area from the clock report. The clock
stage's result depends on the thread count, so c35 was read on run r13's own
clock-stage database, at the 8 threads of the flow.

In c35 the slowest load edge over tree nets driven by a buffer was 162.1 ps
at SS before and after the split, on ``clknet_1_0_0_ingress_clk_regs``, a
level-one net whose loads are buffers; the nets over 40 ps fell from 48 to 29
with the split and to 26 after the flavour balance. Five leaves got a second
buffer (``clock_split_0`` to ``clock_split_4``) and 26 drivers moved to the
centre of their sinks, among them the three leaves of r12's worst clock pins
(``clknet_5_31_0_core_clk_ungated_regs``, ``clknet_4_14_0`` and
``clknet_4_15_0`` of ``u_front.u_ingress.port_clk``, estimated at 46.9, 70.4
and 75.4 ps before). The shift crossings after legalization read +74.4 and
+62.1 ps at SS and +22.0 and +31.8 ps at FF. Global route of r13 read setup
-2.3 ps and hold +9.2 ps on the sign-off constraints.

Hold cells in c35 by where their chain ends (``make hold-census`` on the
clock stage's database)::

   2730 hold cells, 199.0 um2, 2.07% of 9591 um2 standard-cell area
   SI           348      25.4   0.26%       373
   D           1885     137.4   1.43%      2109
   9729 SI pins by hold cells between them and the previous chain element
     0           9427   96.9%

The D-pin hold cells rose from 1,535 in r12 to 1,885 with the input margin.

What the trials decided
-----------------------

c34 sized the port registers' tree with the rest. Idle power fell by
0.17 mW and 0.9 points against c35, because the held path runs from the root
through the ungated branch's trunk, whose ``BUFx24`` switch in idle; but the
port-register spread rose to 28.3 / 29.1 ps against its 25 ps target. The
port registers that set the spread are ``port_re`` and ``port_beam`` of
``u_front.u_ingress``, which placement puts near the die's centre (x = 138
um), about 135 um from their port gate, while the other pilot registers sit at
the west edge. Their leaves are late by about 24 ps at SS.

c36 ran the port-register moves once more after the split; no clock pin
found a net within its reach that brought it nearer the port mean by 5 ps, so
it was stopped after that line and equals c35.

c37 let buffers that drive no flop size to a 60 ps edge. It took 272
``BUFx4`` in place of larger buffers, but idle power fell by only 0.05 mW and
the insertion delay rose to 363.9 ps at SS, over the 350 ps limit, so the
target stays at 40 ps. Its code was not kept.

Run r13 therefore builds the clock stage of ``02cd2dd`` (c35): the port
registers' tree held, the leaf split and the input hold margin.

Not done
--------

Trials c34 and c37 ran on 4 threads, so their trees are not the tree that the
flow builds on 8; their figures compare the changes, not the release. No
trial was routed beyond global route (c34: setup -2.8 ps, hold +9.2 ps). The
idle figures are estimates from placement; the routed figure is that of
``make check-idle-power`` on the final database.
