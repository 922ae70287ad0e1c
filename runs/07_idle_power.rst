Idle power of run f2 and Vt swaps on its database
=================================================

Run f2 misses the idle power target with 15.6% of full load (2.66 mW against
17.0 mW, standard cells at TT). We broke that figure down on the same database
(``6_final.odb`` and ``6_final.spef`` of f2), the same corner and the same two
activity windows as ``make check-idle-power``: the idle run from 15,574.6 to
19,342.6 ns and the workload sweep from 20,212.0 to 32,287.5 ns, dumped by the
check from the f2 netlist. The breakdown is ``scripts/idle_breakdown.tcl``,
which ``make idle-breakdown`` runs with the check's ``CHECK_NETLIST``,
``CHECK_DB`` and ``CHECK_SPEF`` on the dumps that the check leaves. It adds up
the power of every instance, stops if the sum differs from the design total by
more than 0.5%, and reads the workload dump in the same session for the ratio.
On f2 it gives the check's figures again::

   IDLE BREAKDOWN: idle 2662.3 uW, full load 17092.6 uW, standard cells, idle 15.58% of full load

Where the idle power goes
-------------------------

Every clock-tree cell and sink is labelled by walking the tree from the clock
ports. A branch holds the tree cells, leaf gates and flops below its head, and
its figure is the switching of its buffers and gates (their nets included), the
internal power of its flops, which is almost all at the clock pin, and the
leakage of its tree cells. Buffer counts include the builder's dummy loads.

.. table:: Idle power of f2 by clock branch, TT, uW

   ======================  =====  =====================  ==========  ======  ============  ============  =======
   branch                  flops  buffers, leaf gates    buffers     gates   flop clocks   tree leakage  total
   ======================  =====  =====================  ==========  ======  ============  ============  =======
   root buffer and net     0      8, 0                   151.1       0.0     0.0           0.6           151.6
   ungated                 742    200, 21                1,371.9     7.8     420.4         18.7          1,818.7
   ``u_control_gate``      652    144, 13                147.3       3.2     67.8          15.0          233.3
   ``u_ingress_gate``      715    152, 3                 0.0         0.5     0.0           14.0          14.5
   ``u_banks_gate``        2,308  584, 28                0.0         0.5     0.0           57.8          58.3
   ``u_estimator_gate``    2,791  598, 26                0.0         0.5     0.0           58.6          59.1
   ``u_eesm_gate``         1,815  479, 72                0.0         0.5     0.0           56.1          56.6
   ``u_report_gate``       607    158, 10                0.0         0.5     0.0           15.0          15.5
   fabric clock            100    25, 2                  76.5        0.4     25.9          2.0           104.8
   ======================  =====  =====================  ==========  ======  ============  ============  =======

.. table:: Idle power of f2 by kind, TT

   =======================================  ========  ======
   kind                                     uW        share
   =======================================  ========  ======
   tree buffer switching                    1,746.7   65.6%
   root and leaf gate switching             13.8      0.5%
   flop clock pins                          514.1     19.3%
   timers and other logic switching         26.4      1.0%
   leakage of clock-tree cells (SLVT)       237.7     8.9%
   leakage of logic and flops               123.6     4.6%
   standard cells                           2,662.3
   =======================================  ========  ======

The tree's leakage is 237.2 uW in 2,215 SLVT cells against 0.5 uW in its 314
LVT and RVT cells. The rest of the design leaks 80.4 uW in 4,921 SLVT cells,
35.7 uW in 14,393 LVT cells and 7.4 uW in 49,085 RVT cells, and the fill, tap
and decap cells leak nothing in the library views.

The largest share is the switching of the ungated branch, 1.82 mW or 68% of
the idle power. The tree builder took ``BUFx24`` as its root, sink and
characterization buffer, as its log says::

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_SL.
   [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_SL.
   [INFO CTS-0049] Characterization buffer is BUFx24_ASAP7_75t_SL.

The tree therefore holds 1,587 ``BUFx24_ASAP7_75t_SL``, which switch 1.70 mW
and leak 0.22 mW at idle. The ungated branch reaches 742 flops through 163
buffers, 153 of them ``BUFx24``, in up to 13 levels, because its flops and leaf
gates lie all over the die.
Of those flops, 305 hang on the ungated tree without a leaf gate, most of them
``u_regs`` registers and counters. The five branches that are off at idle cost
only their tree's leakage, 204 uW together.

Candidates on the f2 database
-----------------------------

Each candidate changes cell flavours in a scratch session. ASAP7 flavours share
footprints and pin shapes, so no cell or wire moves, and the f2 SPEF and dumps
stay valid. The swaps are procs in ``flow/lory_bfd/power.tcl``. Idle power comes
from ``scripts/idle_breakdown.tcl`` with ``POWER_EDIT``, the clock figures from
``scripts/clock_report.tcl`` at SS with ``CLOCK_EDIT`` and the f2 SPEF (flop
mean of the early and late arrivals, insertion at the latest late arrival), and
setup at SS and hold at FF from ``scripts/leakage_swap.tcl``, which times the
function mode with the f2 SPEF at both corners in one session and also chooses
the logic cells. That session gives f2 the sign-off's setup slack (+10.3 ps)
but -4.7 ps of hold where sign-off reports -2.6 ps, so only its differences are
meant to be read.

.. table:: Vt swaps on f2 (idle at TT; clock and setup at SS; hold at FF)

   ===============================  ======  =======  ========  =====  =========  =====  =====  =====  ======
   candidate                        cells   idle uW  load uW   idle   insertion  flop   skew   setup  hold
                                                                      ps         mean   ps     ps     ps
   ===============================  ======  =======  ========  =====  =========  =====  =====  =====  ======
   f2 as routed                     0       2,662    17,093    15.6%  362.2      294.0  105.4  +10.3  -4.7
   whole tree to LVT                2,215   2,116    15,388    13.8%  413.5      341.9  113.3  -4.2   -5.6
   last tree level to LVT           1,525   2,350    16,039    14.7%  367.3      298.3  105.9  +9.2   -5.4
   last two tree levels to LVT      1,866   2,262    15,738    14.4%  385.5      309.8  112.5
   SLVT logic to LVT above 50 ps    3,406   2,613    17,016    15.4%  362.2      294.0  105.4  +0.6   -4.7
   last tree level and logic        4,852   2,301    15,964    14.4%  367.3      298.3  105.9  +9.3   -5.4
   ===============================  ======  =======  ========  =====  =========  =====  =====  =====  ======

The clock report at SS before and after the swap of the last tree level::

   f2:          FAIL skew: 105.4 ps (limit 80), earliest 232.2 ..., latest 337.6 ..., flop mean 294.0
                FAIL insertion: 362.2 ps late arrival at the latest core sink (limit 350)
   last level:  FAIL skew: 105.9 ps (limit 80), earliest 236.4 ..., latest 342.3 ..., flop mean 298.3
                FAIL insertion: 367.3 ps late arrival at the latest core sink (limit 350)

The last tree level is the cells that drive flops, latches and SRAM clock pins
directly, with the dummy loads beside them. Its swap lowers the SLVT share from
10.1% to 7.9% of cells. The last two levels were not timed for setup and hold.
Logic swaps leave the clock unchanged, so their clock columns are those of the
tree they go with. The logic
swap takes every SLVT cell outside the tree whose worst setup slack at SS is at
least 50 ps (3,743 cells) and then returns the swapped cells on any path that
fails its floor to SLVT, 337 of them in two rounds for a floor of 0 ps. With
the last tree level, the floor was 10 ps, 393 cells went back and setup ended at
+9.3 ps, since the tree swap had already taken it to +9.2 ps. The whole tree in
LVT saves the most, 546 uW at idle, because LVT buffers also switch about 19%
less energy than SLVT in these tables. It costs 51 ps of insertion and turns
setup negative, which undoes what moving the tree to SLVT bought in the clock
tree runs.

Two more sessions sized the tree buffers down in place (every ``BUFx24``
``clkbuf`` and ``delaybuf`` to ``BUFx12f``, 1,584 cells). That needs a smaller
footprint and new wires, so it is not an ECO on f2, and the figures keep the
old placement and SPEF:

.. table:: Tree buffers one size down, in place, same wires

   ===============================  =======  ========  =====  =========  =====  =====
   what-if                          idle uW  load uW   idle   insertion  mean   skew
   ===============================  =======  ========  =====  =========  =====  =====
   ``BUFx12f``, SLVT                1,861    13,666    13.6%  311.2      248.1  82.4
   ``BUFx12f``, whole tree LVT      1,645    13,197    12.5%  359.5      293.4  87.9
   ===============================  =======  ========  =====  =========  =====  =====

The smaller buffers are also faster here. Both cells present 2.5 fF at their
input in the TT library, so the gain lies in the cells themselves, and on the
light loads of this tree (about six sinks a buffer) the ``BUFx12f`` is the
faster one. The library's leakage of a ``BUFx24`` is 144 nW in SLVT against
14 nW in LVT and 82 nW for a ``BUFx12f`` in SLVT.

Scratch clock stages
--------------------

To see whether the clock stage can simply be given smaller buffers, we ran
``flow/cts.tcl`` in scratch copies on the placement of f2 (its
``3_place.odb``), on 2 threads in about 11 minutes each, with only the
``clock_tree_synthesis`` call changed, and read each result and f2's own
``4_cts.odb`` with the clock report at SS and the breakdown, both on
parasitics estimated from placement. The builder uses its ``-root_buf`` cell
for most tree buffers (1,193 of 1,491 here) and the largest cell of
``-buf_list`` for the rest, so ``BUFx24`` stays in the tree unless both are
changed. ``-sink_clustering_buffer`` changes neither: with it and ``-root_buf
BUFx12f`` the tree held the same cells as with ``-root_buf BUFx12f`` alone.

.. table:: Clock stage with smaller buffers, placement of f2, estimated parasitics

   ==================================================  ============  =======  =======  =====  =========  =====  =====
   ``clock_tree_synthesis`` options                    BUFx24, x12f  idle uW  load uW  idle   insertion  mean   skew
   ==================================================  ============  =======  =======  =====  =========  =====  =====
   as in f2: root ``BUFx24``, list ``x4`` to ``x24``   1,587, 6      2,517    16,329   15.4%  374.4      318.6  85.1
   list ``x4`` to ``x12f``, tree and sink ``BUFx12f``  1,287, 304    2,430    15,014   16.2%  451.5      316.6  177.1
   ``-root_buf BUFx12f``                               301, 1,338    2,089    14,513   14.4%  449.4      299.8  188.3
   ``-root_buf BUFx12f``, list ``x4`` to ``x12f``      2, 1,628      1,968    13,138   15.0%  391.7      290.6  119.0
   ==================================================  ============  =======  =======  =====  =========  =====  =====

The idle figures reuse the f2 dumps on the new trees by net name. Delay-buffer
nets are named without their branch, so a few nets of gated-off branches pick
up activity (0.12 to 0.14 mW in the last two rows), and these figures are
rough. With ``BUFx12f`` throughout, the ungated branch falls from 1.69 to
1.17 mW and the idle power by a fifth, but the full load falls with it, so the
share drops only from 15.4% to 15.0%. None of the trials keeps the balance
that the later steps of the clock stage (SRAM taps, flop moves and delay
buffers) reach with the ``BUFx24`` tree: the uniform tree ends at 119 ps of
skew and 392 ps of insertion, and the mixed ones near 180 ps. The in-place
what-if above therefore overstates what a rebuilt tree gives.

Recommendation
--------------

For an ECO on the f2 database we recommend the last tree level and the logic
swap together. They bring idle power to 14.4% of full load (2.30 of 15.96 mW)
for 5.1 ps more insertion, 0.5 ps more skew, 1.0 ps less setup slack and 0.7 ps
less hold slack at FF. The whole tree in LVT leaves a wider margin but adds
51 ps to an insertion that already misses 350 ps, and it fails setup. The
margin of the recommended swap is 0.6 points on one pair of windows, so it
should be read again by ``make check-idle-power`` on the changed database.

The larger absolute saving lies in the clock stage, in the 1.70 mW that the
``BUFx24`` tree switches at idle. ``flow/cts.tcl`` passes ``$root_buffer_cell``
both to the two buffers it places at the clock entry and to the builder, so
the change would be a setting of its own for the builder's ``-root_buf``
(``BUFx12f_ASAP7_75t_SL``) and ``tree_buffers`` without ``BUFx16f`` and
``BUFx24`` in ``flow/lory_bfd/clock.tcl``. It saves a fifth of the idle power
and 3 mW of full load, but on its own it moves the share by less than half a
point and loses 34 ps of skew, so the clock stage's taps and moves must be
tuned again with it before it is worth a route. We did not change
``flow/cts.tcl`` or ``flow/lory_bfd/clock.tcl``.

The swaps can be applied in the final stage, before fill, where
``flow/eco.tcl`` sources the block's ECO file on the routed database. Fill is
chosen for the implant of its neighbours, so a swap after fill, as in these
scratch sessions, could leave implant slivers. The ECO file would add::

   source flow/lory_bfd/power.tcl
   swap_clock_tree SL L {} 1

and, once parasitics are extracted and read at both corners,
``swap_logic_by_slack SL L 50 10``. A swap list written by
``scripts/leakage_swap.tcl`` (``SWAP_LIST``) can instead be applied with
``read_flavours`` on a database with the same instance names.

Not run
-------

No swapped database was written, filled, extracted, checked for DRC or LVS,
or signed off. The idle power of each candidate reuses the f2 dumps, which
hold, because a flavour swap does not change the function. Setup and hold were
timed in the function mode only, the scan shift mode not at all. The clock
figures at FF were read only for f2 and the last tree level, where the swap
takes skew from 95.8 to 96.0 ps and insertion from 271.6 to 273.4 ps. No
scratch clock stage was routed, and the 305 flops on the ungated tree without
a leaf gate were not looked at further, since the RTL is frozen.
