Clock tree in SLVT with measured SRAM and flop taps
===================================================

These runs took the placed database that ``59da8dd`` builds (the RTL of
``e7c595d``, with the cell area of run p7) through
the clock stage of ``flow/cts.tcl`` on 4 threads and read the result with
``scripts/clock_report.tcl`` at SS and FF, one corner per session, with
parasitics estimated from placement. Run c0 is the flow of run c1 (commit
``59da8dd``) on this placement, so it is the reference for the others. Run c5
(commit ``5ba4db2``) is the first to meet every clock target at both corners.

What c0 showed
--------------

The flop mean was 386 ps at SS. The tree builder put a two-level H-tree on
the seven sinks of the root net, which stand within 9 um of each other, and
then padded every branch to its slowest one. The slowest are the large leaf
gates of the estimator, whose subtree of 374 flops took 177 ps behind an
LVT ``ICGx2``. The five delay buffers that this forced onto the EESM branch
alone took 140 ps::

   ^ u_eesm_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)          40.6   144.4
   ^ delaybuf_16_core_clk/Y (BUFx24_ASAP7_75t_L)           46.5   190.9
   ...
   ^ delaybuf_20_core_clk/Y (BUFx24_ASAP7_75t_L)           27.7   302.5

The SRAMs were hung straight onto tree nets up to 96 um away, so each clock
pin drew its 25 fF through a long stub, and they arrived 24 to 126 ps after the
flop mean (internal path included) instead of on it.

Fixes
-----

Run c2 (``71acb0a``) builds the tree, the root buffer and every gate in SLVT.
The tree is about 2% of the cells, so the SLVT share rose only from 5.1 to
7.8%. The H-tree levels on the root net are removed after the build and their
loads go back onto the root buffer, while the delay buffers that balance the
branches stay. Each SRAM clock pin gets a buffer of its own beside the pin,
outside the halo. Tree cells are kept out of timing repair, which had swapped
the root buffer's flavour in c0. The flop mean fell to 302 ps and setup closed.

In c2 the SRAM buffers were ``BUFx4``, too weak for the pin, and the trim of
their size was read without new parasitics, so the buffers ended 15 to 50 ps
late. Run c4 (``1bb8b8f``) uses ``BUFx12f``, measures every net it tries,
keeps the best, and trims the buffer's flavour and size with the parasitics
estimated again for each trial cell. All 15 SRAMs then lie within -2 and
+14 ps of their target::

   cts: u_ctrl.u_results.u_mem clk -0.1 ps from target (-1.0 before the trim), BUFx16f_ASAP7_75t_SL on delaynet_21_core_clk
   cts: u_front.u_pilot_buffer.g_bank\[5\].u_bank.u_mem clk +13.7 ps from target (+15.2 before the trim), BUFx12f_ASAP7_75t_SL on delaynet_73_core_clk

Run c4 also moves flops more than 25 ps from the mean, and port registers more
than 10 ps from it, to a tree net of their own branch within 30 um. It moved
249 clock pins in three rounds, but not the worst ones. These were placed far
from the rest of their branch. ``abort_info[21]_reg`` is an ingress flop at
x = 174 um, 73 um from the repeater that drives it, and ``port_valid_reg`` and
``pil_ready_reg`` sit at x = 61 um on a leaf net of the ungated branch whose
driver is at x = 178 um::

   FAIL insertion: 385.1 ps late arrival at the latest core sink (limit 350)
   FAIL port_spread: 50.7 ps about the mean 301.5 over 216 port registers (target 25),
        worst u_front.u_ingress.port_valid_reg/CLK

Run c5 (``5ba4db2``) lets a flop that finds no better net within 30 um look
up to 150 um away. It moved 389 clock pins in three rounds and met every
target::

   PASS skew: 77.2 ps (limit 80), earliest 247.7 at u_front.u_pilot_buffer.wb_tail[0]_reg/CLK,
        latest 324.9 at u_ctrl.counter[1][3]_reg/CLK, flop mean 300.4
   PASS insertion: 347.7 ps late arrival at the latest core sink (limit 350)
   PASS port_spread: 13.1 ps about the mean 302.3 over 216 port registers (target 25),
        worst u_front.u_ingress.port_data[57]_reg/CLK

Runs c6 to c8 tried to narrow the band. All three are ``5ba4db2`` with the
SRAM pins left out of the stage's own flop mean, a flop tolerance of 20 ps and
five rounds. Run c6 did not converge. Its rounds moved 480, 154, 228, 216 and
228 clock pins, because a move also shifts the other sinks of both nets, and
the last round left the write-buffer flops of the pilot buffer 45 ps late::

   PASS skew: 64.9 ps (limit 80), earliest 280.3 at u_eesm.diagonal[19]_reg/CLK,
        latest 345.2 at u_front.u_pilot_buffer.wb_tail[2]_reg/CLK, flop mean 300.3
   FAIL insertion: 369.4 ps late arrival at the latest core sink (limit 350)

Run c7 also undoes every move that leaves its flop further from the mean. It
converged (480, 93, 132, 95 and 15 pins) but failed the same way. In c5 the
write-buffer flops were the earliest sinks, 53 ps before the mean, and in c7
one of them was the latest, 44 ps after it. A test that only asks for no loss
lets such an overshoot stand, and most likely the fixed slope of 0.3 ps/um
predicts a stub of up to 150 um poorly. Run c8 undid every move that
gained less than 5 ps. Its skew fell to 58.1 ps, but a flop whose move is
undone keeps its place, and ``port_write[1]_reg`` of the pilot buffer, 36 ps
late, set the insertion::

   FAIL insertion: 359.6 ps late arrival at the latest core sink (limit 350)

The settings of c6 to c8 were not kept, so the flow stays at c5.

The clock report counted the 15 SRAM clock pins among the flops as well,
since the SRAM views are sequential, so the raw pins without their internal
path set the earliest sink. Commit ``87df1b3`` leaves them to the SRAM group.
Every figure below was read with that report.

.. table:: Clock figures, SS with FF in parentheses (ps)

   ===  =========  ==============  ==============  ==============  ===========  =========  =====  ======  ======  ==========
   run  commit     flop mean       skew            insertion       port spread  hold buf.  SLVT   WNS     hold    stage time
   ===  =========  ==============  ==============  ==============  ===========  =========  =====  ======  ======  ==========
   c0   59da8dd    386.3 (245.7)   155.6 (157.4)   495.7 (358.2)   43.3 (38.4)  8.1%       5.1%   -21.4   +4.1    6 min 5 s
   c2   71acb0a    302.2 (207.8)   81.0 (73.5)     385.1 (278.8)   57.1 (48.2)  4.8%       7.8%   0.0     +4.6    7 min 8 s
   c4   1bb8b8f    300.5 (206.5)   81.0 (73.5)     385.1 (278.8)   50.7 (42.6)  4.9%       7.8%   -1.0    +4.8    9 min 43 s
   c5   5ba4db2    300.4 (206.5)   77.2 (67.3)     347.7 (257.5)   13.1 (19.4)  4.9%       7.8%   -1.0    +4.8    9 min 12 s
   c6   see text   300.3 (206.6)   64.9 (50.3)     369.4 (254.5)   10.2 (13.5)  5.0%       7.8%   -1.0    +9.3    10 min 48 s
   c7   see text   300.5 (206.7)   64.3 (54.4)     368.9 (259.1)   13.8 (14.0)  4.9%       7.8%   -1.2    +9.3    9 min 52 s
   c8   see text   300.4 (206.6)   58.1 (46.5)     359.6 (250.8)   12.1 (14.8)  4.9%       7.8%   -1.2    +9.3    10 min 4 s
   ===  =========  ==============  ==============  ==============  ===========  =========  =====  ======  ======  ==========

The limits are 80 ps of skew, 350 ps of insertion, a port spread of 25 ps,
hold buffers under 10% of standard-cell area and SLVT at most 35% of cells.
WNS is the setup slack after repair at SS and hold the worst hold slack after
repair at FF, both the stage's own figures with both corners loaded. Run c3
stopped on a script error before it saved a database and is not counted.

Runs on the current placement
-----------------------------

Runs c9 to c13 took the placed database of the current RTL (that of
``7601791``) through the same stage, on 4 threads. Run c9 is the flow of c5
unchanged. At SS it gave exactly the figures of the main build's own report,
so the tree builder is deterministic here::

   FAIL skew: 85.1 ps (limit 80), earliest 264.7 at u_front.u_estimator.square_operand[23]_reg/CLK,
        latest 349.8 at u_front.u_pilot_buffer.wb_tail[2]_reg/CLK, flop mean 318.6
   FAIL insertion: 374.4 ps late arrival at the latest core sink (limit 350)

We traced every flop's clock path back to the root at SS and summed each
stage into its kind. Of the 318.6 ps mean, the root buffer takes 29.1, the root
gates 30.2, the builder's balancing delay buffers 69.0, the tree's buffer
levels 162.9, the leaf gates 23.1 and the last wire 2.3. The delay buffers are
the part that follows the builder's own estimate rather than the tree. Measured,
the flops of one leaf gate lie within a few ps of each other, but the means of
the 190 subtrees spread from 297 to 337 ps. The control branch has four delay
buffers ahead of its root gate and a mean of 334.9 ps, the report branch 325.9,
and the estimator, which has the slowest subtrees without any delay, 311.1.
The latest sinks are the 76 flops that the banks gate clocks directly. The
builder splits them from the leaf gates, pads them with seven delay buffers,
and drives them from one buffer 30 um away::

   ^ delaybuf_81_core_clk/Y (BUFx24_ASAP7_75t_SL)       +24.1   267.1
   ^ clkbuf_regs_1_core_clk/Y (BUFx24_ASAP7_75t_SL)     +27.5   294.6
   ^ clkbuf_0_banks_clk_regs/Y (BUFx24_ASAP7_75t_SL)    +34.3   328.9
   ^ u_front.u_pilot_buffer.wb_tail[2]_reg/CLK           +21.0   349.8

The earliest are estimator flops behind ``clock_gate_154``, which has no delay
buffer. The c5 database was not kept, so the rise of 18 ps in the mean since
c5 could not be split by stage. The placement has changed with the RTL, and
because every branch is padded to the builder's estimate of its slowest
subtree, the whole mean follows that one subtree.

Run c10 (first form of ``c067214``) takes balancing delay out by measurement.
Before the SRAM taps, each delay buffer is scored by the mean arrival of the
flops below it, and it is removed where that brings the mean nearer the
specification's target of 290 ps. The largest gain goes first, at most one
buffer on any path in a round. Four rounds removed 31 of the 84 delay
buffers, and the mean fell from 323.8 to 294.1 ps before the sink moves::

   cts: balance round 0, 12 delay buffers removed, mean flop clock arrival 306.9 ps
   cts: balance round 1, 14 delay buffers removed, mean flop clock arrival 294.5 ps

The port registers then failed. The pilot port gate's subtree has no delay
buffer and stayed at about 311 ps, so the flop moves pulled its registers
toward the new mean of 288 ps. They went onto the gate's own nets with stubs
of up to 70 um, the gate's stage rose from 57 to 115 ps, and the pilot data
registers ended at 421 ps.

Run c11 (``c067214``) holds the port registers about their own mean, which
is what the port budgets and the report's spread measure. It meets every item
at SS and all but the port spread at FF::

   PASS skew: 57.5 ps (limit 80), earliest 265.6 at u_front.u_estimator.g_lane[0].u_lane.chain0_i[6]_reg/CLK,
        latest 323.1 at u_front.u_ingress.port_valid_reg/CLK, flop mean 287.9
   PASS insertion: 344.7 ps late arrival at the latest core sink (limit 350)
   PASS port_spread: 22.1 ps about the mean 302.9 over 216 port registers (target 25)
   FAIL port_spread (FF): 29.7 ps about the mean 218.9 over 216 port registers (target 25),
        worst u_front.u_ingress.port_beam[0]_reg/CLK

The remaining late sinks are the pilot port subtree, which sits about 21 ps
after the flop mean. Its gate is fed over 135 um from the far side of the
ungated branch. The pilot banks also end 11 to 27 ps after their target,
because all six share one delay net.

Run c12 moved the clock pin of each leaf gate whose flops were more than 10 ps
late to an earlier net of its own branch, measuring every net tried. The six
gates moved ended within 10 ps of the mean (the pilot port gate from +27.7 to
-5.6 ps), but the flop moves that follow did not converge (258, 459 and 587
pins), and the last round left a skew of 107.3 ps at SS. Run c13 undid a round
of flop moves once the next round found more to move. That undid the only
round, and the skew at SS was 76.5 ps with 365.9 ps of insertion and a port
spread of 58.0 ps at ``port_valid_reg``. Neither was kept, so the flow stays
at c11.

Run c14 moved only the pilot port gate, from +27.7 to -5.6 ps, and its flop
moves converged (372, 251 and 210 pins). It then stopped on a Tcl error
(``dict get`` with wrong arguments) in the summary of the SRAM buffers, before
repair and before it saved a database, so it has no figures and is not
counted. The error was not found in the time of these runs.

.. table:: Clock figures on the current placement, SS with FF in parentheses (ps)

   ===  =========  ==============  ==============  ==============  ===========  =========  =====  ======  ======  ==========
   run  commit     flop mean       skew            insertion       port spread  hold buf.  SLVT   WNS     hold    stage time
   ===  =========  ==============  ==============  ==============  ===========  =========  =====  ======  ======  ==========
   c9   7601791    318.6 (n/r)     85.1 (n/r)      374.4 (n/r)     11.3 (n/r)   4.9%       9.4%   -1.7    +6.9    7 min 37 s
   c10  see text   288.5 (199.0)   155.6 (107.2)   456.8 (311.1)   89.0 (53.8)  5.4%       9.2%   -10.0   +6.3    8 min 20 s
   c11  c067214    287.9 (198.7)   57.5 (67.5)     344.7 (267.1)   22.1 (29.7)  5.1%       9.3%   -0.8    +6.3    8 min 20 s
   c12  see text   288.5 (199.3)   107.3 (79.5)    355.5 (256.9)   33.4 (31.3)  5.2%       9.3%   0.0     +7.1    10 min 25 s
   c13  see text   288.8 (199.0)   76.5 (75.4)     365.9 (272.2)   58.0 (54.8)  4.8%       9.4%   -1.3    +7.1    10 min 18 s
   ===  =========  ==============  ==============  ==============  ===========  =========  =====  ======  ======  ==========

The c9 figures at SS are those of the main build's report, which c9 matched to
0.1 ps. The clock report was not run on c9 at FF (n/r), and the main build's
report gave 74.6 ps of skew, 271.7 ps of insertion and 19.5 ps of port spread
there. Insertion is the late arrival, about 1.07 times the midpoint that the
flop mean uses, so the 335 ps sought for routing margin needs every sink's
midpoint at or below about 313 ps.

Not checked
-----------

Every figure rests on placement estimates. Nothing here was routed or
extracted, and the SRAMs have a typical view only. The margins in c5 are thin
(2.8 ps of skew and 2.3 ps of insertion at SS), and routing will move them.
``make clock-report`` stops after SS when SS fails, so for the failing runs
the FF figures come from running the script by hand at FF on the same
database. Idle power was not measured again after the change to an SLVT tree.
On the current placement, c11 misses the FF port spread (29.7 ps against 25)
and leaves 5.3 ps of insertion and 22.5 ps of skew at SS, short of the 335 ps
and 70 ps sought for routing. Its setup WNS after repair is -0.8 ps. Idle
power and the trimmed tree's hold after routing were not checked.
