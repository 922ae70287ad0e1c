Clock tree without long stubs
=============================

Run f2 routed the clock tree of run c5 and read 172.7 ps of clock slew, with
314 of 9,730 clock pins over the 60 ps bar, 105.4 ps of skew at SS and 95.8 ps
at FF, and 362.2 ps of insertion. The c5 stage moves a flop that lies far from
its branch onto a tree net up to 150 um away, and its choice assumes a fixed
wire slope of 0.3 ps/um. A flop moved so hangs on a stub of that length, which
the router draws longer still, and every sink on the same net sees its slew.
The latest sinks of f2 were ingress flops at the west edge
(``u_ingress.s1_beam[0]_reg``, 337.6 ps), reached from a clock entry at
x = 148.5 um, 24 um east of the die's centre.

These runs took one placed database through the clock stage on 8 threads and
read it with ``scripts/clock_report.tcl`` at SS and FF, one corner per session,
on placement estimates. The placement is that of ``d83ae7d``'s floorplan with
the clock pin at x = 132.5 um and a buffer on every port (the scan ports'
buffers there still came from ``insert_buffer``, which ``d83ae7d`` replaced).
The stage's own log lines are quoted where a run was stopped before a
database was saved or read.

What was tried
--------------

Run c15 built the tree with the builder's sink clustering (20 sinks, 40 um)
and slowed early subtrees by flavour in a first form that measured each swap
at once. The flop moves did not settle (401, 239 and 150 clock pins), and a
leaf gate's subtree ended with one buffer driving 174 sinks::

     2   12.0   20.2   64.0  139.6 ^ clkbuf_0_estimator_clk/Y (BUFx24_ASAP7_75t_L)
   ...
   174  131.5   92.5   62.9  320.2 ^ clkbuf_0__055548_/Y (BUFx24_ASAP7_75t_SL)
   134  123.3   86.7   85.3  405.5 ^ clkbuf_1_1__f__055548_/Y (BUFx24_ASAP7_75t_SL)

The flavour balance had also read stale arrivals. A swap of a cell's master
drops the estimated wires of the nets on it, so the arrival read straight
after the swap is early, and the balance accepted swaps above the latest
sink. The same buffer swapped from SLVT to LVT and back read 475.1, 454.4 and
447.4 ps at one flop. The balance now chooses a round of swaps from the cells'
measured delays and a flavour ratio, estimates the wires again once, and
undoes a round that moves the latest sink.

Run c16 builds the tree without clustering, keeps the trim of balancing delay
buffers of run c11 (target 290 ps) and moves flops only within 30 um. Run c17
is c16 with the flavour balance. Run c18 is c17 with clustering again, and its
balance log shows the clustered tree out of reach::

   clock balance: round 0, sinks 235.5 to 418.7 ps, skew 183.2
   clock balance: round 6, sinks 261.0 to 418.2 ps, skew 157.2

In c16 and c17 the latest sinks were single flops far from their branch, the
core reset synchronizer at 350.0 ps and ``port_valid_reg`` at the west edge,
which set the insertion and the port spread. Run c19 gives each flop that
still lies outside its band, and finds a better net only beyond 30 um, a
``BUFx4`` SLVT of its own beside it, driven from that net, with the buffer's
own 20 ps counted in the choice. It buffered 29 flops, and the flavour
balance then had nothing to do (skew 50.0 ps on the stage's own reading).

The idle power breakdown (Idle power of run f2 and Vt swaps on its database)
found that the builder gives every level the root buffer's ``BUFx24``, and that
a ``BUFx12f`` in place reads faster on this tree's light loads. Run c20 gave the
builder ``BUFx12f`` as root and tree buffer. The tree it built was far less
even, 394 flops took far buffers, and the balance read sinks from 262.9 to
427.2 ps, so it was stopped. Run c21 kept the ``BUFx24`` build of c19 and put
all 1,571 tree buffers down to ``BUFx12f`` in place. The flop mean fell from
310.5 to 266.7 ps, but 264 flops took far buffers and the latest sink read
512.5 ps, so it was stopped too. Neither was kept, and the cause of the late
sinks in c21 was not traced.

Figures
-------

.. table:: Clock figures on placement estimates, SS with FF in parentheses (ps)

   ====  ==================================  ==============  ==============  ==============  ============  =========  =====  ======  =====
   run   change                              flop mean       skew            insertion       port spread   hold buf.  SLVT   WNS     hold
   ====  ==================================  ==============  ==============  ==============  ============  =========  =====  ======  =====
   c15   clustering, first balance           308.3 (206.1)   188.4 (116.2)   475.1 (316.6)   50.2 (27.8)   5.3%       9.7%   -48.5   -17.2
   c16   near moves only                     285.7 (195.6)   90.9 (84.4)     373.8 (277.9)   60.6 (51.9)   4.5%       10.2%  -1.5    +4.6
   c17   c16 and flavour balance             296.1 (198.9)   70.6 (77.6)     373.6 (277.8)   55.6 (50.2)   4.5%       10.2%  -1.4    +4.7
   c19   c16 and far flops on own buffers    286.1 (195.8)   50.9 (54.9)     336.5 (251.1)   24.7 (25.3)   4.5%       10.2%  -1.5    +4.6
   ====  ==================================  ==============  ==============  ==============  ============  =========  =====  ======  =====

WNS and hold are the stage's own figures after repair, setup at SS and hold
at FF with both corners loaded. Runs c18, c20 and c21 were stopped before
repair and have only the log lines above. The limits are 80 ps of skew, 350 ps
of insertion, a port spread of 25 ps, hold buffers under 10% of standard-cell
area and SLVT at most 35% of cells.

The c19 report at SS::

   PASS skew: 50.9 ps (limit 80), earliest 264.5 at u_front.u_pilot_buffer.port_data[397]_reg/CLK,
        latest 315.4 at u_front.u_pilot_buffer.wb_count[0]_reg/CLK, flop mean 286.1
   PASS insertion: 336.5 ps late arrival at the latest core sink (limit 350)
   PASS port_spread: 24.7 ps about the mean 290.5 over 216 port registers (target 25)

Run c19 then went through the shift-mode hold repair and global route. The
shift repair found 227 endpoints and left only the synchronizers' own
stage-to-stage paths under its 30 ps margin (+8.5 ps at FF on
``u_core_reset_sync``), whose nets are held. Every path from the fabric clock
into the core clock ended at +29.6 ps or more. At global route, setup
repair ended at -0.6 ps and hold at +4.9 ps, with a 10 ps hold margin.

What c19 leaves
---------------

The FF port spread is 25.3 ps, just over its 25 ps target, and the SS insertion
leaves 13.5 ps for routing, which added 14.5 ps in run f2. Both are read again
on the routed database of the sign-off run. c19 is the clock stage of
``d83ae7d``, and run f5 at ``3dc423a`` builds the same tree (skew 50.0 ps on
its own reading). Routed, f5 reads 27.8 ps of port spread at SS and 22.2 ps at
FF, 323.8 ps of insertion and 58.3 ps of skew.

Not checked
-----------

Every figure here rests on placement estimates, and c19 was not routed on its
own. Idle power was not measured on these trees, because the netlists that
the clock stage saved before ``d83ae7d`` gave each SRAM clock buffer and its
net one name, which Verilator refuses. The cause of the late sinks in c21 and
the uneven tree of c20 was not traced.
