Clock stage for release 1.2
===========================

Release 1.2 takes power and area out of the clock stage of release 1.1 at the
same clock, outline and targets. Every trial below starts from run r11's
placed database (``3_place.odb``, unchanged since r11) and runs the clock
stage alone on 4 threads, so the figures are estimates from placement. The
record "Hold cells and clock power of run r11" gives the starting point: hold
buffers at 8.0% of the cell area, 6,749 of 9,729 scan inputs behind at least
one hold cell, and 3.65 of the 5.73 mW of clock power in the internal power
of the ``BUFx24`` cells that the tree builder puts at every level.

Scan chains by clock leaf
-------------------------

The chains were stitched at placement, in west-to-east stripes walked as
serpentines, before any tree existed. Neighbouring flops of a stripe often
hang on different gated branches, whose arrivals differ by up to 60 ps, so
the function view's hold repair put a buffer on most scan hops (worst -61.5 ps
at an ``SI`` pin before repair in r11).

The clock stage now stitches the chains again once the tree is built
(``order_chains_by_leaf`` in ``flow/scan.tcl``). Each chain keeps its
elements, so the eight chains stay balanced at 1,216 to 1,217 flops and the
fabric flops with their lockup latch still head the last chain. The core flops
are walked leaf by leaf, from the latest leaf to the earliest, and within a
leaf to the nearest flop next. A hop inside a leaf sees almost no skew, and a
hop between leaves launches no earlier than it captures. Synchronizer pairs
stay together. The chain report that ``make check-scan`` and the hand-off
chain table read is written again by this step.

Hold margins
------------

Each hold repair now works with the optimism of its own stage's estimate as
measured on r11 (13 ps at the clock stage, 10 ps in the shift view, 13 ps at
global route, in place of 10, 30 and 20 ps); the record of r11 gives the
study behind them.

Crossings in the clock stage
----------------------------

The delay cells for shift-mode hold between the fabric and core clocks were
added on the routed database in r11, which then routed every net again (79
minutes). The same code now runs in the clock stage as a session of its own
(``flow/shift_cross.tcl``, procedures in ``flow/clock_edits.tcl``), on the
tree as built and with ``scan_en`` free, so global and detailed routing see
the cells. The routed edit stage stays in the flow with its edits off
(``eco_edits`` in ``flow/lory_bfd/eco.tcl``) and passes the routed database
on unchanged. The split of slow clock leaves, the other routed edit of r11,
is not repeated in the clock stage: on estimated wires it split 14 to 17
leaves, and the split buffers, placed at their far sinks, arrived up to 90 ps
after their own driver (trial c27). Leaf edges are instead held by the
sizing below.

Sizing the tree to its loads
----------------------------

The builder takes its root buffer as its sink and characterization buffer::

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_SL.
   [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_SL.
   [INFO CTS-0049] Characterization buffer is BUFx24_ASAP7_75t_SL.

and it balances leaf loads with 753 dummy loads. Handing it smaller buffers
(trial c24) gives a tree that the later balancing steps cannot hold: 162 ps
of skew, the latest sink at 452 ps, and a setup miss of 176 ps at a root
gate's enable. We therefore keep the builder's topology and balance and size
its buffers afterwards (``size_tree_buffers`` in ``flow/clock_balance.tcl``).
From the deepest level up, each builder buffer takes the smallest of
``BUFx4`` to ``BUFx24`` (SLVT) whose slowest load edge at SS stays within a
target, and a level is measured again on refreshed wires, with any buffer
over the target taken one size up. The builder runs without dummy loads.

Where the sizing runs matters. Right after the builder (c25), the sized tree
spread from 263 to 330 ps (1st to 99th percentile), the flop moves that follow
put 2,071 clock pins on small buffers and buffered 894 flops, and the skew
ended at 252 ps. After the flop moves and far-flop buffers (c27 to c30), the
tree keeps its balance. The SRAM taps are then chosen again, since sizing
moves their nets by up to 24 ps. A slew target of 40 ps (c30) kept every SRAM
tap but one within 11 ps of its target, where 50 ps (c29) left one bank 68 ps
late. Port registers still spread 32 ps about their mean after the sizing in
c30, so the port-register moves run once more after it (c31). In c31 those
moves put 13 port registers on one far flop's own ``BUFx4``, which then
arrived 63 ps after its input, and the spread stayed at 31.5 ps. In c32 (``9ba44a3``) no sink
moves onto a far flop's or an SRAM's own buffer any more, and a port register
that sizing leaves outside its band gets a buffer of its own as the far flops
do. Those buffers sat up to 150 um from their tree net, took 75 ps from their
input wire to their flop, and the spread grew to 35.9 ps. So the port
registers are now kept out of the sizing instead: every buffer on the way from
the root to a port register keeps the size the builder gave it, and the port
registers keep the balance that the moves before the sizing gave them
(``80021cd``, c33).

Trials
------

.. table:: Clock-stage trials on r11's placement, estimates from placement (ps, SS unless named)

   =====  ===================================================  ===========  ==========  ===========  ==========  =============  ===========
   trial  change                                               skew SS/FF   insertion   port spread  hold cells  clock power    crossings
   =====  ===================================================  ===========  ==========  ===========  ==========  =============  ===========
   r11    release 1.1 clock stage                              50.9 / 54.9  336.5       24.7 / 25.3  4.7%        21.1 mW        routed edit
   c24    builder given ``BUFx4`` to ``BUFx12f``               162.4        452         n/a          n/a         n/a            n/a
   c25    sizing right after the builder, 50 ps                252.5        526         n/a          n/a         n/a            n/a
   c26    chains by leaf, crossings, leaf split, r11 tree      n/a          n/a         n/a          1.8%        22.0 mW        8 + 178
   c27    sizing after the moves, 50 ps, leaf split            78.4 / 83.6  356.6       45.4 / 33.3  2.0%        8.4 mW         7 + 79
   c28    as c27 at 35 ps                                      90.6 / 92.7  364.1       30.9 / 32.3  2.0%        10.7 mW        7 + 117
   c29    as c27 at 50 ps, no split, SRAM taps again           76.3         351.5       n/a          n/a         n/a            7 + 121
   c30    as c29 at 40 ps                                      65.9 / 66.1  329.4       31.6 / 32.8  1.5%        9.2 mW         6 + 156
   c31    as c30, port registers moved again (``90d4bc8``)     65.9 / 60.0  329.4       31.5 / 26.9  1.5%        9.2 mW         6 + 156
   c32    as c31, far port-register buffers (``9ba44a3``)      66.2 / 70.7  329.5       35.9 / 38.0  1.5%        n/a            n/a
   c33    as c31, port registers' tree held (``80021cd``)      68.5 / 77.1  330.7       24.8 / 24.9  1.6%        n/a            n/a
   =====  ===================================================  ===========  ==========  ===========  ==========  =============  ===========

Skew, insertion, port spread and hold cells are ``scripts/clock_report.tcl``
on the stage's database (hold cells as a share of the cell area), except in
c24, c25 and c29, which give the clock stage's own balance line (skew and
latest sink). Clock power
is OpenSTA's clock group at SS with default activity on the same database, a
comparison between trials only: sign-off's figure is at TT on the workload.
Crossings are the fabric clock's delay cells and the D-pin delay cells. Trial
c26 was also taken through global route at the new 13 ps margin: no overflow,
setup -3.5 ps, hold +9.5 ps, and 380 hold buffers where r11's global route
added 5,062. Its hold census after the clock stage::

   2515 hold cells, 183.3 um2, 1.82% of 10051 um2 standard-cell area
   SI           588      42.9   0.43%       617
   D           1367      99.7   0.99%      1468
   9729 SI pins by hold cells between them and the previous chain element
     0           9222   94.8%

In the shift view of c30 the crossings read, after legalization, +70.1 ps
fabric-to-core and +47.0 ps core-to-fabric at SS, and +22.1 and +35.3 ps at
FF. The fabric clock's delay stops where core-to-fabric would fall under its
25 ps margin at either corner, so the slow corner keeps less than r11's
+79.6 ps. Hold at FF, the binding corner, keeps more than r11's +15.4 ps.

Not done
--------

Trials c24, c25 and c29 were stopped or read only from their logs. No trial
but c26 went through global route, and none was routed. The ungated branch
(742 flops, 305 of them ``u_regs`` registers and counters without a leaf
gate) was not placed closer together and the RTL was not changed. Its
buffers are sized like the rest of the tree.
