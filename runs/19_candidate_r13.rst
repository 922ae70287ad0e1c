Release 1.2 candidate, run r13
==============================

Run r13 is ``make signoff`` on a clean checkout of ``02cd2dd`` with an empty
build folder and 8 threads (the leaf split and the input hold margin of record
"Clock stage after run r12"). It closed three of r12's four misses and failed
sign-off on one: hold in the shift mode at one input path. It is not a
release.

Build
-----

Synthesis to placement took 9 minutes, the clock stage 13, global route 4,
detailed route 82 (on a machine that ran clock-stage trials beside it), the
edit stage, flavour pass, final database and GDS 6. The detailed route went::

   5_route  17421  2132  1335  23  0 violations

Global route read setup -2.3 ps and hold +9.2 ps. Before the flavour pass the
flow's extraction showed no setup, hold, slew, capacitance or fanout miss at
either corner; the pass made 9 cells faster for setup and slowed none.

Sign-off
--------

``signoff run --record`` (the sign-off step of ``make signoff``) ended::

   SIGNOFF FAIL lory_bfd (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with these lines under the two failed checks::

   FAIL  slack        34 of 37 items passed, 166 s
           fail pending/hold/func/FF: nothing fails under the pending row lory_bfd:slack:hold/func/FF: remove the row
           fail hold/shift/TT: -0.00069 ns (at least 0), scan_in[7] to u_ahb_slave.ahb_rdata[13]_reg/SI; 1 of 20566 endpoints miss
           fail hold/shift/FF: -0.00442 ns (at least 0), scan_in[7] to u_ahb_slave.ahb_rdata[13]_reg/SI; 2 of 20566 endpoints miss, by 0.007062 ns in all
   FAIL  clocks       16 of 17 items passed, 419 s
           fail pending/slew/*/TT: nothing fails under the pending row lory_bfd:clocks:slew/*/TT: remove the row

So hold in the function mode at FF (+3.1 ps) and clock slew at TT (57.1 ps
against 60) now pass, and their rows of ``signoff/pending``, kept from r12,
had to go. Every other check passed. The own checks of ``make signoff`` passed
on the final database: scan shift through 8 chains, four-state after reset,
idle power 14.2% of full load, the floorplan's planted faults, and the clock
report at SS and FF (skew 62.6 / 69.1 ps, insertion 313.4 / 225.5 ps,
port-register spread 17.0 / 16.6 ps, hold cells 2.1% of the cell area, SLVT
9.9% of the cells).

Cause of the shift-mode miss
----------------------------

The path is one port buffer and a wire: ``scan_in[7]``, ``scan_in_buffer_7``,
the SI pin of the first flop of chain 7, a fabric flop. Its budget counts from
the core clock's mean register arrival. Sign-off's shift run takes
``u_ctrl.beam_configured[11]_reg/CLK`` at 155.5 ps at FF as the register
nearest that mean; the flow's sessions took ``u_regs.bler_base[2]_reg/CLK`` at
185.8 ps. The shift constraints hold ``scan_en`` at 1, which is the test
enable of every clock gate, and with SE held at 1 OpenSTA passes no clock edge
through ``ICGx*``, so in the flow's shift sessions the gated registers had no
clock and fell out of the mean (sign-off times them). The flow therefore read
this path 30 ps better than sign-off did: +25.8 ps at FF on r13's own final
database and SPEF in a flow session with both corners or with FF alone,
-5.7 ps in the same session with ``scan_en`` left free while the constraints
were read (sign-off: -4.4 ps). This is the 34 ps "optimism" of the same
endpoint in the margin study of run r11, which was not an estimate error.

Fix (``66122d9``, ``a6134df``): the shift constraints hold ``scan_en`` only
when the flow has not set ``flow_scan_free``, and every shift session of the
flow sets it, so the port budgets count from the same mean as sign-off's. The
fabric clock's delay is bounded by register-to-register crossings only, since
port paths now read correctly and have their own hold repair.

Figures against r11
-------------------

.. table:: Run r13 against release 1.1 (run r11); sign-off figures at TT on the workload unless named

   ==========================================  ================  ================
   figure                                      r11               r13
   ==========================================  ================  ================
   clock network power (sign-off, TT)          5.733 mW          3.344 mW
   total power (sign-off, TT)                  43.39 mW          40.92 mW
   standard-cell area (sign-off)               10,741.3 um2      9,620.1 um2
   placed cells                                75,480            65,769
   hold cells, count / area                    11,751 / 856.6    2,827 / 206.1
   hold cells, share of cell area              8.0%              2.1%
   clock tree buffers, count / area            1,615 / 692.1     1,628 / 316.5
   setup slack at SS (sign-off)                +7.1 ps           +2.5 ps
   hold slack at FF, function mode             +5.0 ps           +3.1 ps
   hold slack, shift mode (worst corner)       >= 0              -4.4 ps (FF)
   clock slew at TT (limit 60 ps)              48.0 ps           57.1 ps
   port skew at the port registers (limit 47)  n/a here          43.8 ps
   idle power (``make check-idle-power``)      14.5%             14.2%
   SLVT share                                  8.6%              9.9%
   IR drop (limit 2.5%)                        1.96%             1.95%
   wire length                                 416,225 um        441,317 um
   ==========================================  ================  ================

Counts and areas by kind are ``make cell-kinds`` and ``make hold-census`` on
the final database. ``runs/signoff.csv`` keeps run r11's figures, since r13 is
not released; the figures above come from sign-off's report of r13.

Not done
--------

No release run and no DRC window draws, since sign-off failed. The build
folder of r13 is not kept by the repository.
