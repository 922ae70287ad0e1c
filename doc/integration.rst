=============================
Lory-BFD integration notes
=============================

Lory-BFD is delivered as one flat hard macro with its own clock tree. It sits
between the OFDM demodulator, which abuts its west edge, and the L1 controller
to the east, with the AHB-Lite fabric on its north edge. These notes give what
chip integration needs to place, clock, reset, power and time it. Ports,
registers and their behavior are in the interface specification.

These notes go with release 1.2.1, which is release 1.2 with the three RTL
mends that the specification lists (Verification), laid out again in run m13
(``make mend``, which writes the database and the views below into
``build/mend/flow``; record "Release 1.2.1, runs m1 to m13"). Its floorplan,
pins, power grid, constraints and flow are release 1.2's, with edits of the
run's own: in the clock stage the leaf clock gates of the pilot banks' branch
stand beside the one buffer each drives, and in the stages after the route one
clock pin moved, one signal buffer made larger for its slew, and flavour swaps
on a scan chain head's clock path. The clock tables and the skew and
insertion figures below are run m13's. Figures named run r14 are release
1.2's database (``make signoff`` on ``a6134df``, signed off by ``make
release``), which release 1.2.1 has not measured again, and figures named run
f5 or f10 are from earlier builds, as marked.


Views
=====

``make handoff`` builds every view from the final database (``make final`` and
``make gds``) into ``$(FLOW_OUT)/handoff``. It lists them with their digests in
``MANIFEST.txt``, together with the abstract's pins by edge and layer, its
supply shapes and obstructed layers, and one clock-to-output arc of each timing
model. The parasitics, timing model and clock report of each corner come from
an OpenROAD session with only that corner's libraries loaded, so that the fast
model never carries a slow arc.

.. table:: Hand-off views

   ============  ==========================  ==========================  ==========================================
   View          File                        Written by                  Contents
   ============  ==========================  ==========================  ==========================================
   GDS           ``lory_bfd.gds``            ``make gds``, copied        routed and filled layout, with the SRAMs
                                                                         as empty abstract cells because the
                                                                         fakeram models have no layout
   LEF           ``lory_bfd.lef``            ``flow/handoff.tcl`` and    abstract with the signal pins on their
                                             ``flow/abstract_lef.tcl``   edges, the M8 and M9 supply straps as
                                                                         ``VDD`` and ``VSS`` pins, and M1 to M7
                                                                         obstructed over the whole block
   netlist       ``lory_bfd.v``              ``flow/handoff.tcl``        scan-inserted routed Verilog netlist
   Liberty       ``lory_bfd_SS.lib``,        ``flow/handoff.tcl``        timing model of the block at each corner,
                 ``lory_bfd_FF.lib``                                     from the routed netlist and its extracted
                                                                         parasitics
   SPEF          ``lory_bfd_SS.spef``,       ``flow/handoff.tcl``        parasitics extracted from the routed
                 ``lory_bfd_FF.spef``                                    database for each corner
   SDC           ``lory_bfd_func.sdc``,      ``flow/handoff_sdc.tcl``    function and shift constraints as
                 ``lory_bfd_shift.sdc``                                  sign-off reads them, written out on the
                                                                         routed database
   clock report  ``clock_arrival_SS.txt``,   ``scripts/``                early and late clock arrival at every
                 ``clock_arrival_FF.txt``    ``clock_arrival.tcl``       SRAM clock pin and root gate, and the
                                                                         mean register arrival of each clock
   scan chains   ``scan_chains.txt``         ``scripts/scan_table.py``   chain order: ports, flop count, first
                                                                         and last flop, lockup latch
   manifest      ``MANIFEST.txt``            ``scripts/``                every file with its size and digest, and
                                             ``handoff_manifest.py``     the summary above
   ============  ==========================  ==========================  ==========================================

ASAP7 has one set of extraction rules, so the SS and FF parasitics are the same
extraction, as in sign-off. The timing models are written without the SDC's
port drivers, because ``write_timing_model`` would add the driver's delay to
every arc, so the top's own drivers and loads count in them. The SDC files are
the committed constraints (``constraints/lory_bfd_func.sdc`` and
``constraints/lory_bfd_shift.sdc``) read on the routed database with both
corners and their parasitics, and written out by ``write_sdc``. The port
budgets in them are resolved to a reference register inside the block (see
port timing below), so they serve block-level timing with the netlist and the
SPEF. At the top, the Liberty models carry the port timing.


Clocks
======

.. table:: Clock entry points

   ============  ==============  =========================  ======================================
   Clock         Entry           Frequency                  Drives
   ============  ==============  =========================  ======================================
   ``core_clk``  south edge,     1.0625 GHz                 root buffer, six root gates, the whole
                 centre                                     core tree and all 15 SRAMs
   ``fab_clk``   north edge,     400 MHz, asynchronous to   AHB slave, its synchronizers and the
                 beside the AHB  ``core_clk``               fabric reset synchronizer
                 pins
   ============  ==============  =========================  ======================================

The block owns its tree, so the chip delivers each clock to its pin only, with
a driver at least as strong as ``BUFx4_ASAP7_75t_L``, which the constraints
assume at every input. In shift mode both clock pins are driven in phase by the
tester at 100 MHz. The core insertion delay is at most 350 ps, including the
root gates, with a target of 290 ps at the flops. ``fab_clk`` may stop while no
AHB transfer is in progress and ``fab_rst_n`` is high, and the core keeps
measuring and reporting meanwhile.

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The table gives that latency, which is the
arrival that a neighbor's registers are balanced against at the top. The
clock report gives it for each build, with the register nearest the mean.
This table and the next are the output of ``make integration-tables``
(``scripts/integration_tables.py``) on run m13's hand-off clock reports.

.. table:: Mean register arrival from the clock pin, run m13 (ps)

   ============  ======  ======
   Clock         SS      FF
   ============  ======  ======
   ``core_clk``  253.4   165.9
   ``fab_clk``   273.8   177.8
   ============  ======  ======

The ``fab_clk`` tree starts with seven ``BUFx4`` cells at its pin
(``fabric_delay_*``), which the clock stage adds for hold in the shift mode
(below). In run f5, without them, the figures were 270.8 / 183.5 ps for
``core_clk`` and 119.0 / 78.5 ps for ``fab_clk``.

Clock arrival at the macros and root gates
------------------------------------------

The table gives the rising ``core_clk`` arrival at every SRAM clock pin and at
the clock input of every root gate, early (min) and late (max) with 5% OCV and
extracted parasitics, from the clock pin with the constraints' driver. The tree
clocks each SRAM early by the internal clock path budgeted for its shape, 45 ps
for the 256-word memories and 30 ps for the others, because the fakeram models
have none. When the memory team's figure for a shape differs from its budget,
the arrival of that shape's clock edge inside the memory moves by the
difference, and so do the skew and the hold from its outputs. For example, a
256 x 64 bank with an internal path of 60 ps sees its edge 15 ps later than
budgeted. The clock reports also give each root gate's gated output.

.. table:: ``core_clk`` rise arrival from the clock pin, run m13 (ps)

   ========================================================  ======================  ========  =====  =====  =====  =====
   Pin                                                       Cell                    Internal  SS     SS     FF     FF
                                                                                     budget    early  late   early  late
   ========================================================  ======================  ========  =====  =====  =====  =====
   ``u_front.u_pilot_buffer.g_bank[0].u_bank.u_mem/clk``     ``fakeram_256x64``            45  198.4  229.4  133.3  153.7
   ``u_front.u_pilot_buffer.g_bank[1].u_bank.u_mem/clk``     ``fakeram_256x64``            45  192.3  223.0  132.1  152.7
   ``u_front.u_pilot_buffer.g_bank[2].u_bank.u_mem/clk``     ``fakeram_256x64``            45  212.5  246.5  139.2  160.6
   ``u_front.u_pilot_buffer.g_bank[3].u_bank.u_mem/clk``     ``fakeram_256x64``            45  213.0  247.3  139.9  161.5
   ``u_front.u_pilot_buffer.g_bank[4].u_bank.u_mem/clk``     ``fakeram_256x64``            45  207.7  239.5  140.0  160.5
   ``u_front.u_pilot_buffer.g_bank[5].u_bank.u_mem/clk``     ``fakeram_256x64``            45  211.9  245.2  141.0  162.3
   ``u_front.u_pilot_buffer.g_bank[6].u_bank.u_mem/clk``     ``fakeram_256x64``            45  208.6  241.7  138.1  159.1
   ``u_front.u_pilot_buffer.g_bank[7].u_bank.u_mem/clk``     ``fakeram_256x64``            45  200.4  231.8  137.7  158.3
   ``u_front.u_estimator.g_scratch[0].u_scratch.u_mem/clk``  ``fakeram_32x46``             30  206.5  237.0  132.7  151.8
   ``u_front.u_estimator.g_scratch[1].u_scratch.u_mem/clk``  ``fakeram_32x46``             30  210.2  240.8  133.7  152.6
   ``u_ctrl.u_results.u_mem/clk``                            ``fakeram7_128x64``           30  205.1  235.9  136.8  156.7
   ``u_eesm.u_bler4_table.u_mem/clk``                        ``fakeram7_64x28``            30  216.7  249.3  139.1  159.1
   ``u_eesm.u_bler8_table.u_mem/clk``                        ``fakeram7_64x28``            30  215.0  248.0  139.5  160.2
   ``u_eesm.u_exp_table.u_mem/clk``                          ``fakeram7_256x32``           45  202.5  231.9  131.4  149.7
   ``u_eesm.u_log_table.u_mem/clk``                          ``fakeram7_256x32``           45  205.2  234.5  131.2  149.2
   ``u_ingress_gate.u_icg/CLK``                              ``ICGx5_ASAP7_75t_L``          0   44.7   53.8   28.7   34.0
   ``u_banks_gate.u_icg/CLK``                                ``ICGx5_ASAP7_75t_SL``         0   44.5   53.5   28.5   33.7
   ``u_estimator_gate.u_icg/CLK``                            ``ICGx5_ASAP7_75t_L``          0   26.0   31.1   17.3   20.5
   ``u_eesm_gate.u_icg/CLK``                                 ``ICGx5_ASAP7_75t_L``          0   26.0   31.0   17.3   20.4
   ``u_control_gate.u_icg/CLK``                              ``ICGx5_ASAP7_75t_SL``         0   66.0   76.3   44.4   51.1
   ``u_report_gate.u_icg/CLK``                               ``ICGx5_ASAP7_75t_SL``         0   66.0   76.4   44.5   51.1
   ========================================================  ======================  ========  =====  =====  =====  =====

The specification's targets at SS are 245 ps at the clock pins of the ten
256-word memories and 260 ps at the other five, which with their budgets meet
the 290 ps of the flops. On run m13 the core flops' mean arrival at SS is
253.4 ps, 36.6 ps before that target, and ``fab_clk``'s registers arrive
20.4 ps after the core's on average (273.8 ps). The skew over all core flops
and SRAM clock pins, with the budgets added, is 69.2 ps at SS and 64.8 ps at
FF, and the latest core sink arrives at 316.5 ps at SS and 220.1 ps at FF
(clock report on the final database and its extraction), inside the limits of
80 ps and 350 ps. Sign-off's timing of the block's own paths includes that
skew, and the port budgets
count from the mean register arrival above. The ECO
stage's flavour pass sets the root gates' flavours, which the table shows.


Resets
======

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in its own clock domain by two flops and then
registered into its in-reset flag. Every flop is reset synchronously on that
flag or not at all. The resets may be asserted and released in any order and
independently, with the effects given in the specification.

.. table:: Reset minimum lengths

   ==============  =========================  ==================
   Reset           Minimum low time           At planned clocks
   ==============  =========================  ==================
   ``core_rst_n``  17 ``core_clk`` cycles     16.0 ns
   ``fab_rst_n``   7 ``fab_clk`` cycles       17.5 ns
   ==============  =========================  ==================

Both clocks must run while either reset is low, because the synchronous resets
need clock edges and each reset is cleared partly by the other domain's logic.
A core reset must outlast a register-bridge handshake in flight, and a fabric
reset must outlast the core's answer to the withdrawn request, which sets the
lengths above. When both are low together, each must still meet its own
minimum, and neither needs more. Shorter pulses are outside the specification.

In scan mode the synchronizers are bypassed and each in-reset flag follows its
pin, so the tester controls the resets directly.

What the neighbors see
----------------------

While the core is in reset, ``pil_ready``, ``rpt_valid`` and ``rpt_irq`` are 0,
so a report word on offer is withdrawn, and every AHB transfer gets ERROR.
``pil_ready`` rises within 5 ``core_clk`` edges after ``core_rst_n`` rises. An
AHB transfer whose address phase starts at least 6 ``core_clk`` cycles plus 4
``fab_clk`` cycles after ``core_rst_n`` rises is performed normally, and one
that starts earlier gets ERROR or is performed. Memory contents are undefined
after a core reset, so software reloads the tables and configuration before it
sets ``MONITOR_EN``.

The AHB slave enters its own reset up to 4 ``fab_clk`` edges after
``fab_rst_n`` falls and leaves it up to 4 edges after the pin rises. From the
fifth edge after the pin falls until it rises, ``ahb_readyout`` is high and
``ahb_resp`` OKAY, and a transfer presented while the pin is low has no effect.
A transfer whose address phase is sampled at the first to third edge after the
pin rises waits with ``ahb_readyout`` low until the slave is out of reset and
then gets ERROR. At the fourth edge it gets ERROR or is performed, and from the
fifth edge on it is performed normally, unless the core is in reset. So a
master that shares ``fab_rst_n`` may start as soon as its own reset ends, and
software that wants the access done retries it. The interface specification
(Resets at the ports) gives the outcome at each edge.

Fabric crossing
---------------

The only crossing between ``fab_clk`` and ``core_clk`` is the register bridge
inside the block: a four-phase request and acknowledge through two-flop
synchronizers, with the address, write data and read data held while they are
sampled, and each domain's in-reset flag. In the data phase ``ahb_readyout``
stays low while the access crosses to the core and back, so the number of wait
states is not fixed, and a table or results access can also wait for the
datapath. No port path crosses between the clocks, so the top declares the two
clocks asynchronous at the block and needs no constraint of its own on the
bridge.


Port timing
===========

Every port is registered beside its pins, all outputs come straight from
flops, and no path runs through the block from an input to an output. The
external delays are relative to the mean register arrival of the port's clock
(above), and their minimum of 0 means that hold at each port register counts
from that arrival too. The last column is the period less the external delay
and the setup uncertainty, which the path between the pin and its register must
fit in.

.. table:: Port budgets, function mode

   ========================================  =====  ============  ==============  ==========================
   Ports                                     Edge   Clock         External delay  Left inside the block
                                                                  min / max (ps)  (ps)
   ========================================  =====  ============  ==============  ==========================
   ``pil_valid``, ``pil_data``,              west   ``core_clk``  0 / 376 in      941 - 376 - 28 = 537
   ``pil_beam``, ``pil_re``
   ``pil_ready``                             west   ``core_clk``  0 / 376 out     537
   ``rpt_ready``                             east   ``core_clk``  0 / 470 in      941 - 470 - 28 = 443
   ``rpt_valid``, ``rpt_data``, ``rpt_irq``  east   ``core_clk``  0 / 470 out     443
   ``ahb_sel``, ``ahb_addr``,                north  ``fab_clk``   0 / 1375 in     2500 - 1375 - 75 = 1050
   ``ahb_trans``, ``ahb_write``,
   ``ahb_size``, ``ahb_wdata``,
   ``ahb_ready``
   ``ahb_readyout``, ``ahb_resp``,           north  ``fab_clk``   0 / 1375 out    1050
   ``ahb_rdata``
   ``scan_in``                               south  ``core_clk``  0 / 280 in      941 - 280 - 28 = 633
   ``scan_out``                              south  ``core_clk``  0 / 280 out     633
   ``scan_en``, ``scan_mode``                south  held at 0     n/a             n/a
   ``core_rst_n``                            south  asynchronous  n/a             941 from the pin to its
                                                                                  synchronizer, no hold check
   ``fab_rst_n``                             north  asynchronous  n/a             as ``core_rst_n``
   ========================================  =====  ============  ==============  ==========================

The demodulator abuts, so its 376 ps also covers ``pil_ready``. The L1
controller is farther away, and its 470 ps also covers ``rpt_ready``. The test
ports have 280 ps, which the sign-off configuration applies to every port that
the specification does not budget. The pilot and report port registers are
held within 25 ps of their mean arrival as a target. Run r14 meets it with
11.2 ps at SS and 15.3 ps at FF (run f10: 15.5 and 18.2 ps).
Sign-off's own port check, which allows 47 ps, passes (42.7 ps on run r14,
26.5 ps on run f10).

.. table:: Port budgets, shift mode (both clocks 10 ns, in phase, setup uncertainty 28 ps)

   ==============================================  ============  ==============  ====================
   Ports                                           Clock         External delay  Left inside the
                                                                 min / max (ps)  block (ps)
   ==============================================  ============  ==============  ====================
   ``scan_in``, ``core_rst_n``, ``pil_*`` inputs,  ``core_clk``  0 / 2000 in     10000 - 2000 - 28
   ``rpt_ready``                                                                 = 7972
   ``scan_out``, ``pil_ready``, ``rpt_valid``,     ``core_clk``  0 / 2000 out    7972
   ``rpt_data``, ``rpt_irq``
   ``fab_rst_n``, AHB inputs                       ``fab_clk``   0 / 2000 in     7972
   AHB outputs                                     ``fab_clk``   0 / 2000 out    7972
   ``scan_en``, ``scan_mode``                      held at 1     n/a             n/a
   ==============================================  ============  ==============  ====================

The constraints drive every input from ``BUFx4_ASAP7_75t_L`` and load every
output with 5 fF. The timing models give each output's delay over loads from
0.72 to 46 fF. As an example of the two models, the rising ``core_clk`` to
``rpt_valid`` delay at 5.76 fF is 469.1 ps at SS and 293.6 ps at FF (run f5).


Shift mode
==========

The tester drives ``core_clk`` and ``fab_clk`` in phase from one 100 MHz
clock and holds ``scan_mode`` and ``scan_en`` high during shift, which opens
every clock gate through its test enable. The design is full scan with eight
chains with ``scan_in`` and ``scan_out`` on the south edge, stitched in the
order of the clock leaves once the tree is built. ASAP7's scan flops have only an inverting output, so a chain of odd
length returns its input inverted.

The 99 fabric-domain flops head chain 7, followed by a lockup latch
(``scan_lockup_7``, a ``DLLx1`` on ``fab_clk``) before the first core flop,
because the two trees have different insertion delays even on one tester
clock. The latch takes no shift cycle.

The register bridge's buses cross between the clocks through one register
and one inverter each way, and in shift the tester's edge reaches both trees
at once. The clock stage delays the fabric tree at its pin as far as the
core-to-fabric crossings keep 25 ps of hold, and gives each fabric-to-core D
pin of ``u_regs`` ``BUFx2`` delay cells (121 on 50 pins in run r14) for the
rest, so that both directions meet hold in shift at SS and FF
(record "Clock stage for release 1.2"). ``make handoff`` writes the full table
with the first and last flop of each chain.

.. table:: Scan chains, run r14

   =====  ===========================  =====  =========  ========================
   Chain  Ports                        Flops  Output     Lockup latch
   =====  ===========================  =====  =========  ========================
   0      ``scan_in[0]`` to             1217  inverted   none
          ``scan_out[0]``
   1 - 6  ``scan_in[k]`` to             1216  as input   none
          ``scan_out[k]``
   7      ``scan_in[7]`` to             1216  as input   ``scan_lockup_7`` after
          ``scan_out[7]``                                the 99 fabric flops
   =====  ===========================  =====  =========  ========================

The chains hold 9,729 flops in all. Shift itself passes the flush
simulation of ``make check-scan`` through all eight chains. Sign-off's
shift-mode hold, which also times the scan cells' D pins, passes on run r14;
the flow's listing of endpoints between the clocks reads its worst at +46.1 ps
at SS and +18.0 ps at FF, the latter ``scan_in[7]`` into the first fabric
flop; the worst register-to-register crossing at FF is +22.1 ps
(``reports/5_eco_shift_hold.txt``; run f10: +79.6 and +15.4 ps). In run f5 it
missed by 131.8 ps at SS.


Physical
========

The die is 248.886 x 126.36 um, a core of 244.6 x 122.0 um with a 2.16 um
margin, sized in the specification from the one-lane netlist at 53% starting
utilization. The block is built with one estimator lane (``LANES`` = 1), and
the ``LANES`` register reads 1. Signals use M1 to M7, and M8 and M9 carry only
power.

.. table:: Pins, from the abstract of run f5

   ======  ===========================================================  =====  =====  ====================================
   Edge    Pins                                                         Layer  Count  Span (um from the core's west edge)
   ======  ===========================================================  =====  =====  ====================================
   west    ``pil_valid``, ``pil_ready``, ``pil_data``, ``pil_beam``,    M4     144    whole edge
           ``pil_re``
   east    ``rpt_valid``, ``rpt_ready``, ``rpt_data``, ``rpt_irq``      M4     67     below the results memory
   north   ``ahb_*``, ``fab_clk``, ``fab_rst_n``                        M5     92     122 to 174
   south   ``core_clk``, ``core_rst_n``                                 M5     2      4 um at the centre of 122 to 174
   south   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``        M5     18     122 to 174
   ======  ===========================================================  =====  =====  ====================================

Power
-----

The supply pins are the straps of the block's M8 and M9 mesh, 1.6 um wide at
a pitch of 21.6 um for each net, with ``VDD`` 3.2 um after ``VSS``. Positions
are from the die's lower-left corner. The M9 straps run north to south from
y = 2.15 to 124.21 um, ``VSS`` at x = 5.36 + 21.6 k um (12 straps) and ``VDD``
at x = 8.56 + 21.6 k um (11). The M8 straps run west to east, ``VSS`` at
y = 5.36 + 21.6 k um and ``VDD`` at y = 8.56 + 21.6 k um (6 each). The abstract does not obstruct M8 and M9, so the
chip grid connects to these straps from above or continues them on the same
tracks. Any other chip shape on M8 or M9 over the block must keep clear of them.

The block's static drop limit is 2.5% per rail, VDD and VSS each, measured
with the block fed at its M9 straps and the SRAMs at 1.2 mW for each 256 x 64
bank and 0.4 mW for each smaller memory. That 2.5% is the block's share of the
chip's budget. The drop of the chip grid up to the block's pins adds to it, so
the chip must hold its own grid to the rest of its budget.

.. table:: Power figures, run r14 (whole sign-off run, typical corner)

   ==================================  ================================
   Figure                              Value
   ==================================  ================================
   static drop, worst rail             1.95% (13.6 mV), limit 2.5%
   power on the sustained workload     40.8 mW (cell leakage 2.1 mW)
   ==================================  ================================


Estimates
=========

The SRAMs are ASAP7 fakeram models, characterized at the typical corner only
(0.7 V, 25 C) and with no internal clock path. The constraints give them a
derate of 10% in place of the 5% OCV as a margin for the missing corners. Every
figure that rests on them is an estimate:

* SRAM timing at SS and FF, and the timing models' arcs through the SRAMs,
* the SRAM internal clock paths (45 ps for the 256-word memories and 30 ps for
  the others, as budgeted) and the skew that counts them,
* hold from SRAM outputs to their capture flops,
* SRAM power (1.2 mW for each 256 x 64 bank and 0.4 mW for each smaller memory,
  as given) and the static IR drop that uses it.

Figures measured on the block's own cells and wires are not estimates.
