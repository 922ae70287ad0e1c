Release 1.2, run r14
====================

Run r14 is ``make signoff`` on a clean checkout of ``a6134df`` with an empty
build folder and 8 threads. Its flow is run r13's with the two changes of the
shift sessions (record "Release 1.2 candidate, run r13"): the shift
constraints read with ``scan_en`` free, so that the port budgets count from
the same core mean as sign-off's, and the fabric clock's delay bounded by
register-to-register crossings only. The release commit ``468a093`` has the same
inputs for every flow stage and hand-off view.

Build
-----

.. table:: Stage times of r14 (wall clock, 8 threads, from the files' times and logs)

   ==========================  =======  ================================================
   stage                       minutes  result
   ==========================  =======  ================================================
   synthesis to placement      9        placed database as in r11 to r13
   clock stage                 16       2,722 hold cells, 51 in the shift view; 7 fabric
                                        delay cells and 121 D-pin cells on 50 pins
   global route                4        56 hold buffers, no overflow, setup -2.4 ps,
                                        hold +9.2 ps
   detailed route              106      0 violations after seven iterations
   edit stage, flavour pass,   11       edits off; the flavour pass changed no cell
   final, GDS
   hand-off views              8        ``MANIFEST.txt``
   sign-off step               27       ``SIGNOFF PASS``, 28 passed
   ==========================  =======  ================================================

The detailed route ran beside the clock-stage trials' reports, a CI run and
a leakage study, which slowed it (r13: 82 minutes)::

   5_route  17619  1917  1361  34  1  1  0 violations

Before the flavour pass the flow's extraction read one hold miss at FF
(-1.6 ps) and no setup, slew, capacitance or fanout miss; after the pass's
clock balance it read none, and the pass made no setup, hold or slew swap.
The shift-mode listing on the final extraction
(``reports/5_eco_shift_hold.txt``) has 32 endpoints under 30 ps, none
failing, worst +46.1 ps at SS and +18.0 ps at FF; the FF figure is
``scan_in[7]`` to ``u_ahb_slave.ahb_rdata[13]_reg/SI``, and the worst
register-to-register crossing is +22.1 ps at FF (``u_regs.write_data[2]_reg/D``).

Sign-off
--------

The sign-off step of ``make signoff`` (``signoff run --record``) ended::

   SIGNOFF PASS lory_bfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``, which the release commit carries. The own
checks of ``make signoff`` ended ``own checks: 15 passed, 0 open, 0 failed``.

``make release`` then ran on a clean checkout of ``468a093`` whose build folder
held a copy of r14's flow folder (``cp -a``). Every stage's content stamp
matched, but make ran the edit stage once more: with its edits off, that stage
passes the routed database on by ``file copy``, which keeps the routed file's
time, so ``5_edit.odb`` is older than the stage's own stamp and make takes it
for out of date. The rerun wrote ``5_edit.odb`` byte for byte as r14 had
(SHA-256 ``648ce971...`` before and after), and ``5_route.spef`` and
``5_edit.spef`` equal to r14's but for their ``*DATE`` line, so the flavour
pass's stamp did not change and no later stage ran: ``5_eco.odb``,
``6_final.odb``, ``6_final.spef`` and ``6_final.gds`` of the release folder are
r14's files (same digests). The Makefile now sets the edit stage's output time
after its recipe (commit after the release), so a later rerun does not repeat
this. It ended::

   SIGNOFF PASS lory_bfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its own checks ``own checks: 15 passed, 0 open, 0 failed``, with status 0
(``make release`` exited 0).

DRC on two more window draws of the final database, each ``signoff run
signoff/lory_bfd.toml -D flow=build/flow --only drc --seed N`` with its own
``--out``:

.. table:: DRC window draws on r14's final database

   ====  =====================================  ====================================
   seed  result                                 markers not judged (stock rules)
   ====  =====================================  ====================================
   7     ``PASS drc 3 of 3 items passed``       31,247 in 15 rules
   13    ``PASS drc 3 of 3 items passed``       30,991 in 16 rules
   ====  =====================================  ====================================

Each ran the deck on 65 of the die's 325 windows, drawn by its seed; the
sign-off step's own draw passed too.

Hand-off views
--------------

``make handoff`` in the build wrote the twelve views and ``MANIFEST.txt``
(database SHA-256 ``35a26611...``), each view from a session with one corner
loaded. Excerpt::

   lory_bfd.gds           90,888,606 B  2e555efb4db0d0dc...
   lory_bfd.lef               51,728 B  ad87a74890f78de8...
   lory_bfd_SS.lib           242,970 B  7005517e30bafc78...
   lory_bfd_FF.lib           242,605 B  7f4e56269d83f15c...
   clock to output, rise, core_clk to rpt_valid: 508.5 ps at SS, 310.4 ps at FF (5.76 fF)

The abstract keeps release 1.1's outline and pins (323 signal pins, M8 and M9
supply straps). The clock tables of the integration notes are
``make integration-tables`` on these views.

Figures
-------

.. table:: Run r14 against release 1.1 (run r11)

   ==============================================  =====================  =====================
   figure                                          r11                    r14
   ==============================================  =====================  =====================
   setup slack at SS, function mode (sign-off)     +7.1 ps                +2.2 ps
   hold slack at FF, function and shift mode       +5.0 ps                +2.7 ps
   hold slack in shift mode at SS / TT             met                    +21.3 / +17.2 ps
   clock slew at TT (limit 60 ps)                  48.0 ps                57.2 ps
   port skew at the port registers (limit 47 ps)   26.5 ps (f10)          42.7 ps
   clock skew, SS / FF (clock report)              36.3 / 50.6 ps         56.8 / 69.3 ps
   insertion, SS / FF                              325.3 / 232.2 ps       313.1 / 228.1 ps
   port-register spread, SS / FF                   15.5 / 18.2 ps         11.2 / 15.3 ps
   clock network power (sign-off, TT, workload)    5.733 mW               3.200 mW
   total power (sign-off, TT, workload)            43.39 mW               40.77 mW
   idle power, standard cells                      2.37 mW, 14.5%         1.81 mW, 14.3%
   standard-cell area                              10,741.3 um2           9,620.4 um2
   placed cells                                    75,480                 65,774
   hold cells, count / area / share                11,751 / 856.6 / 8.0%  2,828 / 206.2 / 2.1%
   clock tree buffers, count / area                1,615 / 692.1          1,628 / 316.5
   dummy clock loads                               749                    0
   crossing delay cells (D pins)                   217                    121
   SLVT share                                      8.6%                   8.7%
   IR drop                                         1.96%                  1.95%
   wire length                                     416,225 um             441,340 um
   ==============================================  =====================  =====================

Sign-off figures are from its report of r14 (``runs/signoff.csv`` and the
report behind it), the clock figures from ``scripts/clock_report.tcl`` on the
final database and its SPEF (the own checks run the same), idle power from
``make check-idle-power`` in the own checks, and the counts by kind from
``make cell-kinds`` and ``make hold-census``. Hold cells by where their chain
ends on r14::

   2828 hold cells, 206.2 um2, 2.14% of 9620 um2 standard-cell area
   SI           384      28.0   0.29%       409
   D           1923     140.2   1.46%      2151
   SRAM         227      16.5   0.17%       246
   9729 SI pins by hold cells between them and the previous chain element
     0           9397   96.6%
   hold buffers inserted by stage: 4_cts 2722, 4_shift_hold 51, 5_global 56

r14 differs from r13 in the shift view only: 51 hold buffers in the shift
repair in place of 8, which fixed the one miss, and 56 at global route in
place of 98. Its own checks ran the clock report on the final database with
the SLVT share at 8.7%, against 9.9% on r13; the cause of that difference was not looked into.

Not done
--------

The SLVT logic swap of the study in the README's open list, and any change
for the 13% idle share, are not in this release. The hold margins were not
measured again on r14.
