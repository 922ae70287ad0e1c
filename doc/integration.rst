=============================
Lory-BFD integration notes
=============================

Lory-BFD is delivered as one flat hard macro with its own clock tree. It sits
between the OFDM demodulator, which abuts its west edge, and the L1 controller
to the east, with the AHB-Lite fabric on its north edge. These notes give what
chip integration needs to place, clock, reset and time it. Ports, registers and
their behavior are in the interface specification.


Views
=====

The hand-off views come from the routed database of a full run. The table gives
the view, where it comes from, and whether the Makefile builds it yet.

.. table:: Hand-off views

   ============  ==========================================================  =============================
   View          Contents                                                    Source
   ============  ==========================================================  =============================
   GDS           routed layout, with the SRAMs as empty abstract cells       ``make gds``
                 because the fakeram models have no layout
   netlist       scan-inserted, routed Verilog netlist                       ``make final`` (``6_final.v``)
   SDC           functional and shift constraints as signed off              ``constraints/``
   LEF           abstract with the signal pins on the outline,               no target yet
                 obstructions on M1 to M7, and the M8 and M9 supply straps
                 as pins
   Liberty       timing model of the block at SS and FF, from the routed     no target yet
                 netlist and its parasitics
   SPEF          extracted parasitics at each corner                         no target yet
   clock report  clock arrival at every SRAM clock pin and root gate, and    no target yet
                 the spread of the port registers, at each corner
   ============  ==========================================================  =============================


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

In shift mode both clock ports are driven in phase by the tester at 100 MHz.
The block owns its tree, so the chip delivers each clock to its pin only. The
core insertion delay is at most 350 ps, including the root gates, with a target
of 290 ps at the flops. The clock report is to give the measured arrival at
every SRAM clock pin and root gate and the mean arrival at the port registers,
which is the figure to balance the neighbors' clocks against. No clock tree of
the block has been signed off yet, so no measured arrival is given here.


Resets
======

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in its own clock domain. They may be asserted and
released in any order and independently, with the effects given in the
specification.

.. table:: Reset minimum lengths

   ==============  =========================  ==================
   Reset           Minimum low time           At planned clocks
   ==============  =========================  ==================
   ``core_rst_n``  17 ``core_clk`` cycles     16.0 ns
   ``fab_rst_n``   7 ``fab_clk`` cycles       17.5 ns
   ==============  =========================  ==================

Both clocks must run while either reset is low, because every flop is reset
synchronously and each reset is cleared partly by the other domain's logic.
The AHB slave leaves its reset up to 4 ``fab_clk`` edges after ``fab_rst_n``
rises. A transfer that a master starts in that time waits and gets ERROR, so
the master may start as soon as its own reset ends, and software that wants
the access done retries it.


Port timing
===========

The budgets count from the mean clock arrival at the port registers, so the
external delays below are relative to the block's own clock at those
registers, not to the clock at the pin. Every port is registered beside its
pins, and no path runs through the block from an input to an output.

.. table:: Port budgets

   ==============  =====  ===============  ===================  ==========================
   Interface       Edge   Clock            External delay       Left inside the block
   ==============  =====  ===============  ===================  ==========================
   pilot stream    west   ``core_clk``     376 ps in and out    941 - 376 - 28 = 537 ps
   report stream   east   ``core_clk``     470 ps in and out    941 - 470 - 28 = 443 ps
   AHB-Lite        north  ``fab_clk``      1.375 ns in and out  2500 - 1375 - 75 = 1050 ps
   test            south  ``core_clk``     280 ps in and out    941 - 280 - 28 = 633 ps
   ==============  =====  ===============  ===================  ==========================

The last column is the period less the external delay and the setup
uncertainty, which the path between the pin and its register must fit in. The
demodulator abuts, so its 376 ps also covers ``pil_ready``. The L1 controller is
farther away, and its 470 ps also covers ``rpt_ready``. The pilot and report
port registers are held within 25 ps of their mean arrival. In shift mode every
port has 2 ns in and out against the 10 ns tester clock. The reset pins are
asynchronous, and each is held to one core period from its pin to its
synchronizer.


Physical
========

The core is a 2:1 rectangle of 245.0 x 122.0 um with a 2.16 um margin to the
die edge, derived in the specification from the one-lane netlist at 53% starting
utilization. The block is built with one estimator lane (``LANES`` = 1), and
the ``LANES`` register reads 1. Signals
use M1 to M7, and M8 and M9 carry only power. The supply pins are the M8 and M9
straps of the block's mesh. The static drop limit of 2.5% per rail is measured
from those pins and is the block's own. At chip level the drop of the chip grid
adds to it, so the chip must budget its own share on top.

.. table:: Pin sides

   ======  ===========================================================  ====================================
   Edge    Pins                                                         Span (um from the core's west edge)
   ======  ===========================================================  ====================================
   west    ``pil_valid``, ``pil_ready``, ``pil_data``, ``pil_beam``,    whole edge, M4
           ``pil_re``
   east    ``rpt_valid``, ``rpt_ready``, ``rpt_data``, ``rpt_irq``      below the results memory, M4
   north   ``ahb_*``, ``fab_clk``, ``fab_rst_n``                        122 to 174, M5
   south   ``core_clk``, ``core_rst_n``                                 4 um at the centre of 122 to 174, M5
   south   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``        122 to 174, M5
   ======  ===========================================================  ====================================


Estimates
=========

The SRAMs are ASAP7 fakeram models, characterized at the typical corner only
(0.7 V, 25 C) and with no internal clock path. The constraints give them a
derate of 10% in place of the 5% OCV as a margin for the missing corners. Every
figure that rests on them is an estimate:

* SRAM timing at SS and FF,
* the SRAM internal clock paths (45 ps for the 256-word memories and 30 ps for
  the others, as budgeted) and the skew that counts them,
* hold from SRAM outputs to their capture flops,
* SRAM power (1.2 mW for each 256 x 64 bank and 0.4 mW for each smaller memory,
  as given) and the static IR drop that uses it.

Figures measured on the block's own cells and wires are not estimates.
