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

Not checked
-----------

Every figure rests on placement estimates. Nothing here was routed or
extracted, and the SRAMs have a typical view only. The margins in c5 are thin
(2.8 ps of skew and 2.3 ps of insertion at SS), and routing will move them.
``make clock-report`` stops after SS when SS fails, so for the failing runs
the FF figures come from running the script by hand at FF on the same
database. Idle power was not measured again after the change to an SLVT tree.
