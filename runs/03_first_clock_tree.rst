First clock tree: hold and Vt met, skew and insertion missed
============================================================

Run c1 took a placed database (RTL of commit ``a4be8c6``, flow scripts between
commits ``a4be8c6`` and ``33bf8db``) through ``make cts`` with the clock stage
of ``flow/cts.tcl`` and read it with ``make clock-report`` at SS and FF,
parasitics estimated from placement. The stage took 5 min 37 s on 8 threads.

The first trial of the stock builder gave 805 ps of insertion and 609 ps of
skew, because it built a separate tree under every root and leaf gate and hung
the SRAMs on a macro tree of their own. For c1 the root buffer at the south
clock entry drives only the six root gates, placed in a row beside it, and a
second buffer for the ungated branch. The root gates are ICGx5 and the leaf
gates ICGx2, since an ICGx1 cost about 140 ps. The 15 SRAM clock pins are
detached, one tree run covers every gate, and each SRAM is then hung on the
tree net whose driver arrives nearest the flop mean minus its internal budget.
Setup and hold are repaired at both corners after the tree.

The report at SS::

   FAIL skew: 153.3 ps (limit 80), earliest 352.6 at u_eesm.r00_raw[4]_reg/CLK,
        latest 505.9 at u_front.u_pilot_buffer.g_bank[7].u_bank.u_mem/clk, flop mean 380.1
   FAIL insertion: 489.4 ps late arrival at the latest core sink (limit 350)
   FAIL port_spread: 63.0 ps about the mean 380.7 over 216 port registers (target 25)
   PASS hold_buffers: 7.9% of 10919 um2 standard-cell area (858 um2, limit under 10%)
   PASS slvt: 6.1% of 80817 cells (limit 35%)

.. table:: Clock figures of run c1

   ===============================  ========  ========  =======
   item                             SS        FF        limit
   ===============================  ========  ========  =======
   skew, flops and SRAM pins        153.3 ps  151.5 ps  80 ps
   insertion, latest sink           489.4 ps  343.1 ps  350 ps
   port registers about the mean    63.0 ps   52.2 ps   25 ps
   hold buffers                     7.9%      7.9%      10%
   SLVT share                       6.1%      6.1%      35%
   setup WNS after repair           -1.0 ps             0
   hold worst slack after repair    +4.6 ps             0
   ===============================  ========  ========  =======

The skew comes mostly from the SRAMs, which arrive 35 to 125 ps after the flop
mean instead of 30 or 45 ps before it. The pilot banks have no tree net within
reach and hang on taps 62 to 78 um away, and the tap is chosen by the driver's
arrival without the wire behind it and is not measured again. The flop mean
itself is 380 ps, of which 80 to 140 ps lie before the root-gate outputs, and
the builder pads every branch to the slowest one. The port registers are not
yet on balanced leaf branches.

Next: a buffer beside each macro with its arrival measured and corrected after
connection, the port registers on leaf branches of one target arrival, and a
shorter path through the root gates. Nothing here has extracted parasitics.
