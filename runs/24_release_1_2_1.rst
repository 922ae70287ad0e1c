Release 1.2.1, runs m1 to m13
=============================

Release 1.2.1 is release 1.2 with three RTL defects mended. The frozen
sources stay as they are, so that ``make`` still builds release 1.2's
database and its locked testbench and vectors still pass on it. The mends
are patches in ``mend/`` that ``make mend-sources`` applies to a copy under
``build/mend/src``, and ``make mend`` lays the mended RTL out from synthesis
in a run of its own (``build/mend/flow``), with the block's flow, settings,
floorplan and constraints unchanged. A new run was chosen over an engineering
change on release 1.2's routed database because the mends change existing
logic in two modules rather than add a block of new logic, and because the
held-wire route of the candidate-threshold change had left 204 spacing
markers (record "Release 1.3 change on run r14").

The mends
---------

Bridge. A table or results access that a fabric reset withdraws could leave
``TABLE`` or ``RESULT`` in ``lory_regs`` only with the datapath's
acknowledge, and a new request is taken only in ``IDLE``. With the EESM
stopped at its decision (``rpt_ready`` low) or the configuration reads kept
busy by first beats, every access after the fabric reset waited, an ``ID``
read among them. Both states now leave on the withdrawal alone, with the
request dropped. The datapath acknowledges exactly two cycles after it takes
a request, and the bridge passes ``IDLE``, ``DECODE`` and ``EXECUTE`` (at
least three cycles) before it can raise a new one, so a late acknowledge
always arrives outside those states. The testbench checks this on every
acknowledge (below).

Ranking. In ``RANK`` a measurement whose beam is not a candidate went back to
``IDLE`` before the worsened test, members included, so a top-four member
whose configuration word was written again with bit 33 clear kept its place
after its own measurement. A member that is not a candidate now counts as
worsened, and the rescan rebuilds the list without it. A non-candidate that is
not a member is still skipped.

Counters. A failure-instance counter changed only on an instance, an expiry or
a reset, and ``lory_regs`` gave control no sign of a reconfiguration. A write
of ``BFI_MAX`` or ``TIMER_LOAD`` now raises ``counter_clear`` for all eight
slots and a write of ``RS_CFG[i]`` for slot i, registered like ``fail_clear``
and one of control's clock requests. Control clears the counter as an expiry
does, before a measurement's increment in the same cycle.

The patch adds 8 flops (``counter_clear``) and changes the next-state terms of
the bridge state, the worsened flag, the ranking state and the counters.

Verification
------------

The change's testbench (``mend/tb.patch``) and reference model
(``mend/model.patch``) add six parts, each in one of the four runs whose
expectations change (``mend_failure``, ``mend_ranking``,
``mend_reset_fabric``, ``mend_hazards``) and also alone. Each part's vector
comes from the patched model. A transfer of the new kind must end within 12
wait states, where a register access takes 5 to 7.

.. table:: New parts, on the frozen and the mended RTL

   ======================  ===========================================================  ========
   part                    frozen RTL                                                   mended
   ======================  ===========================================================  ========
   ``table_wait``          FAIL: AHB access to 0x0000 of step 1: still waiting after    PASS (5
                           13 wait states                                               waits)
   ``result_wait``         FAIL: the same message                                       PASS (5
                                                                                        waits)
   ``withdrawn_cut``       PASS (sweeps the reset across the datapath's take and        PASS
                           acknowledge, for the acknowledge check)
   ``non_candidate``       FAIL: time-out waiting for top-four report                   PASS
                           0x3F00_1084_01F4_0000
   ``counter_clear``       FAIL: read 0x0060: expected 00000000 (mask 000000ff), got    PASS
                           00008002
   ``counter_hold``        not run (added for two surviving mutants, below)             PASS
   ======================  ===========================================================  ========

``non_candidate`` is the defect's input exactly: measurement report
0x10CB_8000_1400_0006, then the top-four report, and ``TOP[0..3]`` read
0x8004_01F4, 0x8002_012C, 0x8001_00C8 and 0x8000_0064. ``counter_clear`` adds
a ``TIMER_LOAD`` write and ``RS_CFG`` writes of slots 5, 2 and 6, each
clearing only its own counter. Every counter-clearing write waits for the
previous beam's reports, so no part meets the either-order case of the
conflicts table.

The frozen testbench with its locked vectors passes 10 of its 12 runs on the
mended RTL. The checks that the mends change, found by comparing the locked
vectors with the patched model's on the same stimulus (the bench stops at a
run's first failure):

- ``failure``, first failing at "step 2, cycle 28608: AHB read 0x0070 of step
  1: got d5a50001, none of 2 allowed values": step 1's read, step 5 (slot 4's
  failure report moves from sequence 0x12 to 0x15, and its counter reads 0
  instead of 1), step 6 (failure report 0x23E0_0000_0000_0016 no longer
  comes), step 7 (56 ``RS_STATE`` reads give counter 0 instead of 1) and
  step 8 (27 ``RS_STATE`` reads, one ``STATUS`` read and 10 report words).
  These are the counter mend. The long count of step 8 needed a changed
  stimulus in ``mend_failure``: it writes ``RS_CFG`` of slots 1 to 7 again to
  keep slot 0 one instance ahead, and sends 33 beams instead of 31.
- ``hazards``, failing at "step 10, cycle 322486: unexpected report
  3000000000000000": part ``half_config``, where beam 33 is reconfigured as a
  non-candidate and now leaves the top four (``TOP[0]`` then reads 0 instead
  of 0x8021_04BC). This is the ranking mend; the vector
  ``hazards_half_config`` changes the same way.

The acknowledge check (``tb/lory_bridge_check.sv`` in the patched copy, run
by ``make mend-bridge-check`` and in CI) holds that every acknowledge the
bridge takes in ``TABLE`` or ``RESULT`` answers a request taken in the same
visit of that state. It reaches into the design, which sign-off's bench does
not allow, so it is built only under ``LORY_BRIDGE_CHECK``. On the mended RTL
the twelve runs pass it, and five acknowledges arrive after their request
was dropped, all in ``mend_reset_fabric``. With a planted fault in a scratch
copy of the mended RTL (the EESM's acknowledge delayed by 80 cycles) it
failed with "bridge took in TABLE visit 704 the acknowledge of a request
taken in visit 703"; ``registers`` and ``workload`` still passed with that
fault.

Not covered: a withdrawal that arrives exactly in ``EXECUTE`` (a branch of
the mended ``lory_regs`` that no run reaches), and the cut sweeps were placed
from a probe at one lane, so at other ``LANES`` values they may miss the
take-to-acknowledge window.

Layout runs
-----------

Every run is ``make mend`` on the mended sources (8 threads), each on the
folder of the one before, so a run redoes only the stages whose inputs
changed. The block's own flow, settings and constraints are those of release
1.2 throughout. Beside them, run r16 rebuilt release 1.2 by ``make gds
handoff`` from an empty folder at ``29feb80``; every database it wrote equals
run r14's byte for byte (``1_synth.v`` ``bbecc4058095e499``, ``3_place.odb``
``ae499aa315215b02``, ``4_cts.odb`` ``8091683c891c2dd2``, ``5_route.odb``
``648ce971e50c2565``, ``5_eco.odb`` ``5fb2bf15a8b8e766``, ``6_final.odb``
``35a266117581a771``, sha256, first 16 digits), with the run's own edit hooks
in the Makefile left empty.

Run m1 (``29feb80``, 08:59 to 11:06, every stage from synthesis): 61,058
cells synthesized (release 1.2: 60,630), detailed route 16,275 markers after
the first iteration and 0 at the end (76 minutes). The flavour pass left one
hold miss at FF::

   hold WNS at FF (ps)                     -21.8      -17.3
   hold endpoints failing at FF                1          1

at ``u_core_reset_sync.stage2_reg/SI``. The two stages of the core reset
synchronizer sat side by side at the die's south edge, but the clock stage
had given each a far driver of its own (``clock_far_1`` and ``clock_far_2``)
from different branches, so the second stage was clocked 54 ps after the first
at the clock stage's estimate. The one wire between the stages carries no hold
repair (the flow holds it as a single wire), so nothing mended it.

Run m2 (``2bac747``): ``mend/sync_clock.tcl`` in the edit stage moves the
first stage onto its partner's clock net, and routes that net again with
every other net held (1 net, 0 markers, 0.2 minutes); ``clock_far_1`` stays
as a load on its branch, so no other arrival changes. The flavour pass then
left no miss. Its sign-off (``--record``, 31 minutes) ended ``SIGNOFF FAIL
lory_bfd_mend (not signed off): 27 passed; failed: clocks``::

   fail port_skew/func/FF/core_clk: 0.048989 ns (at most 0.047059),
   u_front.u_ingress.s2_abort_reg/CLK at 0.2228, mean 0.1738; 1 of 231 port registers over

``s2_abort_reg`` is the head of scan chain 4, a port register at
``scan_in[4]`` that the clock stage does not balance as one, deep in the
ingress branch. The own clock report on m2 also failed at SS: skew 91.9 ps
(limit 80) and insertion 363.1 ps (limit 350), both at the write buffer's
data flops behind ``clock_gate_11`` and ``clock_gate_7``, two ICGx2 gates that
sit about 26 um from the one buffer each drives (input slew of that buffer
120 ps at SS).

Run m3 (``5d15bd8``): ``mend/port_clock.tcl`` after the flavour pass moves
every buffer on the clock path of a scan chain end more than 40 ps after the
core flop mean at FF to SLVT (four buffers of the ingress branch, 222.8 to
217.0 ps at ``s2_abort_reg``), and ``mend/port_clock_timing.tcl`` mends hold
by flavour and stops on any miss. The swaps also brought the ingress gold
flops forward to 241.6 ps at SS, so the SS skew rose to 97.2 ps; slowing the
buffer beside the swapped path by one flavour brought the earliest sink back
to 247.0 ps, and the script now does so (``9ba263f``).

Run m4 (``5b7efc5`` and ``9ba263f``): ``mend/gate_size.tcl`` makes the two
gates ICGx5 (legalized with every other cell locked, 14 nets routed again
with every other net held, 0 markers, 3.7 minutes). The flavour pass left
three hold misses at FF, the worst -5.1 ps, all on scan hops from the write
buffer's flops behind ``clock_gate_7``, now 65 ps ahead, to those behind
``clock_gate_11``; ``port_clock_timing.tcl`` could slow none of their cells
and stopped the stage.

Run m5 (``d8a9a1c``, the run of this release): ``gate_size.tcl`` gives
``clock_gate_7`` its slowest flavour once resized. The flavour pass then
mended the three scan-hop misses (hold WNS at FF -6.4 ps before it, none
after; 21 cells made faster for setup, 4 slowed for hold), the chain-end swaps
moved two more ingress buffers to SLVT (``s2_abort_reg`` at 217.1 ps at FF),
and ``port_clock_timing.tcl`` found no miss. A second variant of the same
run without ``gate_size.tcl`` was started beside it in a folder of its own and
stopped once m5's clock report passed; it gave no figure here.

.. table:: Own clock report on run m5's final database and extraction

   =========================  ==============  ==============  =======
   figure                     SS              FF              limit
   =========================  ==============  ==============  =======
   skew, flops and SRAM pins  78.9 ps         71.1 ps         80 ps
   insertion                  343.9 ps        236.2 ps        350 ps
   port-register spread       18.3 ps         19.7 ps         25 ps
   hold buffers               2.8%            2.8%            10%
   SLVT share                 9.8%            9.8%            35%
   =========================  ==============  ==============  =======

Run m2's figures at SS were 91.9 ps of skew and 363.1 ps of insertion. The
earliest sink at SS is now a gold flop of the ingress branch (241.8 ps),
which the two chain-end swaps on shared buffers brought forward, and the SS
skew keeps 1.1 ps.

Sign-off of run m5
------------------

``signoff run signoff/lory_bfd_mend.toml -j 8 --record`` in a run of its own
(13:18 to 13:48) ended::

   FAIL  routing      4 of 6 items passed, 1066 s
           fail rules/Corner_Spacing/M2: 2 ... _003765_ and net5838 at 67.169 58.995 um, _012648_ and _029709_ at 64.901 62.811 um
           fail rules/Corner_Spacing/M3: 4 ... _003092_ and net5838 at 66.879 54.336 um, ...
   FAIL  drc          3 of 5 items passed, 1329 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   SIGNOFF FAIL lory_bfd_mend (not signed off): 26 passed; failed: routing, drc;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every marker lies within 12 um of the two resized gates, between a net that
``gate_size.tcl`` routed again (its 14 nets, among them 8 held nets over the
wider cells) and a held neighbour. That is the cause already shown for the
candidate-threshold change (record "Release 1.3 change on run r14"): the router
does not hold its new wires to corner spacing against held special wiring. Run
m2, whose only held-route edit was one clock net, passed both checks. The
misses were listed in ``signoff/pending`` until run m6 (below) removed them.

The other 26 checks passed, among them equiv and rtl (against the mended RTL),
bench (16 items, twelve runs), gatesim, lvs, crossings, slack and clocks.
Coverage is 98.8% of lines and 98.7% of branches; the default mutant draw
caught 29 of 30 and 20 of 20 in control logic, its survivor the write-buffer
mutant that the specification explains. Seeded draws were not run. Our own
checks (``scripts/own_checks.sh`` with ``CHECK_FLOW=build/mend/flow``) ended
``own checks: 16 passed, 0 open, 0 failed``, with the abstract's outline and
325 pins equal to run r16's (release 1.2's) and idle power 14.1% of full load.

An earlier start of this sign-off was stopped: a ``make integration-tables``
call given only ``FLOW_OUT=build/mend/flow`` began to rebuild the run's
synthesis and floorplan from the frozen sources at 13:14. ``make mend`` then
wrote both again from the mended sources, and the next stage's content stamp
(``2_pdn``) did not change, so they are the run's own again. The sign-off above
started after that.

Corner spacing after the gate resize
------------------------------------

The router's own checker (``drt::check_drc``) finds run m5's six markers on
the routed database when the block is read afresh and the check runs over
the nets that ``gate_size.tcl`` routed again: ``eco/eco_corner_check.tcl`` on
m5's edit database reported ``markers 6`` on the ten nets that sign-off named.
Run in the same session after a detailed route, the same check found none,
since it reads the router's own copy with the held nets still special; run
before one, the route then began with 241,000 violations and was stopped.

A trial on a copy of m5's edit database routed those ten nets again with
every other net held (a script not kept: the held route of
``eco/eco_route.tcl`` on the named nets): 0 router markers, 1.6 minutes. The
check, read afresh, then found 6 markers again, on new neighbours
(``_003699_``, ``_004590_``, ``_012649_``, ``_029763_``, ``net5622``,
``net5861``). A held route does not converge on corner spacing, so the resize
moved out of the routed database.

``mend/corner_guard.tcl`` keeps the check in the edit stage: it runs it over
the nets that ``sync_clock.tcl`` routes again and stops the stage on any
marker. Given m5's edit database and the ten nets, it stopped with "6 corner
spacing markers on the rerouted nets".

Run m6
------

Run m6 (``1a3e67e``, 14:38 to 16:43, ``make mend`` on run m5's folder) makes
the two gates ICGx5 in the clock stage instead: ``mend/gate_size_cts.tcl``,
named in the Makefile's ``CTS_SCRIPTS`` (empty for release 1.2, whose clock
stage inputs and database are unchanged), runs after the tree is built and
before the shift-mode sessions, with the same gates, flavours and
legalization (every other cell locked; both gates landed where m5's did). The
block's own global and detailed routes then wire them: global route 0
overflow and 177 hold buffers, detailed route 16,265 violations after the
first iteration and 0 at the end (84 minutes). The edit stage kept only
``sync_clock.tcl`` (1 net routed again with the rest held), and the guard found
no corner spacing marker on it. The flavour pass closed setup (-9.5 ps on two
endpoints before it) and left no hold miss; the chain-end swaps found no scan
chain end outside their band and swapped nothing.

Its sign-off (``make mend-signoff``: ``--record`` in a run of its own, and
our own checks) ended ``SIGNOFF FAIL lory_bfd_mend (not signed off): 26
passed; failed: routing, drc``, where both failures were only "nothing fails
under the pending row ... remove the row": the routing check and the DRC
deck found no marker. The rows were removed. Setup +8.3 ps at SS, hold
+0.16 ps at FF (function and shift mode alike, a scan input at
``u_front.u_ingress.port_data[31]_reg``), port skew at FF 36.3 ps (limit
47.06), clock slew 59.1 ps (limit 60), power 40.83 mW, cell area 9,713.6 um2.

Our own checks ended ``own checks: 14 passed, 0 open, 2 failed``:

.. table:: Own clock report on run m6's final database and extraction

   =========================  ==============  ==============  =======
   figure                     SS              FF              limit
   =========================  ==============  ==============  =======
   skew, flops and SRAM pins  86.8 ps         71.4 ps         80 ps
   insertion                  358.0 ps        235.4 ps        350 ps
   port-register spread       19.5 ps         21.1 ps         25 ps
   hold buffers               2.8%            2.8%            10%
   SLVT share                 9.5%            9.5%            35%
   =========================  ==============  ==============  =======

Idle power is 14.0% of full load, and the abstract's outline and 325 pins
equal run r16's. The latest sink at SS is
``u_front.u_pilot_buffer.wb_data[850]_reg`` behind ``clock_gate_10``, a third
ICGx2 of the pilot banks' branch, 30 um from the one buffer it drives at
placement. Its output net routed as 156 um in m6 (120 um on M5, 36 um on M6)
against 30 um in m5, so the gate drove 19.4 fF with a 113 ps output slew
(6.3 fF and 38.6 ps in m5), and the path to that flop came 56 ps later than
in m5 (358.0 against 301.9 ps). ``clock_gate_11``'s net is about 156 um long
in both runs. Why these clock nets, with their non-default rule, take such
detours in one route and not in another was not found.

Run m7
------

Run m7 (``1a3e67e``): run m5's folder, copied to a checkout of its own, with
the edit stage's resize left out (``EDIT_SCRIPTS="mend/sync_clock.tcl
mend/corner_guard.tcl"``, the same ``ECO_SCRIPTS``), so only the edit, ECO,
final, GDS and hand-off stages ran again on m5's routed database. The guard
found no marker on the one rerouted net. Its sign-off (not ``--record``, in
its own output folder; the lock comparison was not applicable there, since
the checkout lay outside the project's folder) passed every check but
``routing`` and ``drc``, which failed only because the pending rows for m5's
markers had nothing under them: no routing or DRC marker. Setup +1.4 ps, hold
+0.09 ps, port skew at FF 42.9 ps (limit 47.06), clock slew 59.2 ps. The own
clock report at SS failed as run m2's did: skew 91.9 ps (limit 80) and
insertion 363.1 ps (limit 350), at the write buffer's data flops behind the
two ICGx2 gates. Run m7 is not the release.

Run m8
------

Run m8 (``3969365``, a branch of ``1a3e67e`` in a checkout of its own, on a
copy of run m6's folder) also made ``clock_gate_10`` ICGx5 in the clock stage.
Its global route sent ``clock_gate_10``'s net 20 um down and back rather
than to the die's south edge (route guides spanning y 41.6 to 63.3 um,
against 0.0 to 62.7 um in m6), and ``clock_gate_11``'s to the south edge as
before. After the detailed route and the ECO and final stages, the own clock
report on its final database and extraction failed worse than m6's:

.. table:: Own clock report on run m8's final database and extraction

   =========================  ==============  ==============  =======
   figure                     SS              FF              limit
   =========================  ==============  ==============  =======
   skew, flops and SRAM pins  99.6 ps         82.2 ps         80 ps
   insertion                  372.9 ps        247.5 ps        350 ps
   port-register spread       16.8 ps         18.3 ps         25 ps
   =========================  ==============  ==============  =======

The latest sink is now ``u_front.u_pilot_buffer.wb_data[753]_reg`` behind
``clock_gate_9``, another ICGx2 of the same branch 28.6 um from its buffer,
which drove 22.5 fF with a 130 ps output slew. The pilot banks' branch has
about ten such gates, each 24 to 30 um from the one buffer it drives, and in
each route one or two of them get a detour; resizing them one by one follows
the detour around. The run was stopped before its hand-off views and had no
sign-off. Resizing every such gate in the clock stage, placing each driven
buffer next to its gate, or finding why the router detours these nets was
not tried.

Sign-off of run m6
------------------

With the pending rows removed, ``make mend-release`` (sign-off under the
release bars with its figures held to the committed ``runs/signoff.csv``, then
our own checks) on run m6's database ended::

   PASS  routing      5 of 5 items passed, 880 s
   PASS  drc          3 of 3 items passed, 1651 s
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1905 s
   SIGNOFF PASS lory_bfd_mend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is 98.8% of lines and 98.7% of branches, and the default mutant draw
caught 29 of 30 and 20 of 20 in control logic, the survivor the same
write-buffer mutant as before. That run was at ``02a8845``; ``make
mend-release`` at ``cb53964``, with part ``counter_hold`` in the bench (below),
ended the same way (``SIGNOFF PASS lory_bfd_mend: 29 passed``, bench 16 of
16, coverage 98.8% and 98.7%, mutants 29 of 30 and 20 of 20). The own checks gave the same figures as after
the ``--record`` run (``own checks: 14 passed, 0 open, 2 failed``, the SS skew
and insertion above).

.. table:: Release 1.2 (run r14) and release 1.2.1 (runs m5 and m6)

   ==============================================  ===================  ===================  ===================
   figure                                          r14                  m5                   m6
   ==============================================  ===================  ===================  ===================
   cells synthesized                               60,630               61,058               61,058
   setup slack at SS, function mode (sign-off)     +2.2 ps              +1.3 ps              +8.3 ps
   hold slack at FF (sign-off)                     +2.7 ps              +1.0 ps              +0.16 ps
   port skew at FF, core clock (limit 47.06 ps)    42.7 ps              46.4 ps              36.3 ps
   clock slew at TT (limit 60 ps)                  57.2 ps              59.2 ps              59.1 ps
   clock skew, SS / FF (limit 80 ps)               56.8 / 69.3 ps       78.9 / 71.1 ps       86.8 / 71.4 ps
   insertion, SS / FF (limit 350 ps)               313.1 / 228.1 ps     343.9 / 236.2 ps     358.0 / 235.4 ps
   port-register spread, SS / FF                   11.2 / 15.3 ps       18.3 / 19.7 ps       19.5 / 21.1 ps
   hold buffers, SLVT share                        2.1%, 8.7%           2.8%, 9.8%           2.8%, 9.5%
   idle power, share of full load                  14.3%                14.1%                14.0%
   power (sign-off workload)                       40.77 mW             40.91 mW             40.83 mW
   cell area                                       9,620.4 um2          9,724.3 um2          9,713.6 um2
   IR drop                                         1.95%                1.95%                1.95%
   routing and DRC markers                         0                    6 and 4              0
   ==============================================  ===================  ===================  ===================

The DRC deck on two more window draws of run m6 (``signoff run
signoff/lory_bfd_mend.toml --only drc --seed 7``, then ``--seed 13``, each in
its own output folder) passed: ``PASS drc 3 of 3 items passed``, with 31,572
and 29,965 markers in rules that stock blocks break too not judged.

Run m6 was released first: it passes sign-off, where m5 did not, and misses
our own SS skew and insertion limits by 6.8 and 8.0 ps, where m5 met them.
Its hold margin is 0.16 ps. Run m8 missed those limits by more and is not a
release. Run m12 (below) replaced run m6.

Seeded mutant draws on run m6
-----------------------------

``signoff run signoff/lory_bfd_mend.toml --only mutants --seed N``, each in its
own output folder, on the mended bench as release 1.2.1 had it at
``02a8845``:

.. table:: Seeded draws on the mended design, before part ``counter_hold``

   ====  ==============  ===============  ====================================================
   seed  all             control          survivors
   ====  ==============  ===============  ====================================================
   11    28 of 30        18 of 20         28, 29, 90, and 109: ``'timer[i] == 16'd1'`` stuck
                                          at 1 in ``u_ctrl.expire``
   23    28 of 30        18 of 20         9, 23, 95, 110
   5     29 of 30        19 of 20         97, and 32: ``'~restart_pending[i]'`` inverted in
                                          ``u_ctrl.expire``
   37    29 of 30        20 of 20         13
   ====  ==============  ===============  ====================================================

Survivors 28, 29, 90, 9, 23, 95, 110 and 13 are the kinds that the
specification explains for release 1.2 (Verification, "Surviving mutants"),
and 97 (``read_pending`` stuck at 1 in control's clock request) keeps a clock
running; these were not read again line by line for the mended RTL. 109 and
32 are new: each changes one slot's expiry. Probes with the change applied
to one slot at a time in a scratch copy of the mended RTL showed that
``mend_failure`` caught 109 only for slots 0, 4 and 7, since its other tests
tick the timers rarely. Part ``counter_hold`` (added to ``mend_failure`` and
alone as ``mend_counter_hold``) reads all eight counters after about 100
ticks that do not expire their timers, and again after their expiry; with it
the probes of 109 on slots 1, 2, 3, 5 and 6 and of 32 on slots 1 to 6 fail,
and the mended RTL passes. Seeds 11 and 5 drawn again with it (output
folders of their own) caught 28 of 30 and 19 of 20, and 30 of 30 and 19 of 20:
109 and 32 are caught, and the survivors left are 28, 29, 90 and 97;
release 1.2's draws of those seeds gave the same counts. Seed 37's first
draw ended while the vectors were being replaced, so its figures may mix the
two benches. Seeds 23 and 37 drawn again with ``counter_hold`` (at
``f80db08``, output folders of their own) gave the same as before: 28 of 30
and 18 of 20 (survivors 9, 23, 95 and 110), and 29 of 30 and 20 of 20
(survivor 13).

Runs m9 and m10: gates moved before the tree
--------------------------------------------

The pilot banks' branch has eight ICGx2 gates (``clock_gate_4`` to
``clock_gate_11``) that the placer leaves together at about (65, 62) um, by
the write buffer's enable logic. Each gates 143 write-buffer flops spread
over x 13 to 68 um and y 19 to 99 um, on both sides of banks 0 and 1, and the
tree builder puts each gate's one buffer at about (39, 60) um, so eight
double-spaced output nets of 24 to 30 um run side by side through the channel
between banks 0 and 1. Run m6's global route sent four of the branch's gate
nets outside their pins' box: ``clock_gate_10``'s and ``clock_gate_11``'s
guides reached y = 0 (96 um of guide box for 30 um of pins), and
``clock_gate_6``'s and ``clock_gate_147``'s ran 20 um past theirs. Release
1.2's run r14 had the gates in the same places; its routes did not detour.

Run m9 (``mend/gate_place.tcl`` as a ``PLACE_SCRIPTS`` edit of the placed
database, ``GATE_MOVE_SCOPE=banks_clk``, without run m6's resize) moved the
14 leaf gates of the branch whose loads' median lay more than 15 um away to
that median. The tree builder then put each gate's first buffer at the middle
of the loads' bounding box, still 23 to 27 um from the gate, so the gates'
output nets kept their length (at global route ``clock_gate_4``'s net took
56 guide boxes for 24 um between its pins). On placement estimates its clock stage
gave 68.7 ps of skew, 348.4 ps of insertion and a port-register spread of
25.2 ps at SS (target 25), with the flops of ``clock_gate_21`` moved onto
upper tree nets by the stage's sink moves and ending last. Run m10, the same
with every leaf gate in scope, moved the ingress port gate 67 um to the die's
west edge, and its clock stage gave 177.6 ps of skew at SS; it was stopped
there. Neither was routed.

Run m11
-------

Run m11 (``f80db08``) runs the clock stage's edit
``mend/gate_beside_buffer.tcl`` in place of run m6's two-gate resize: once the
tree is built, every leaf gate of the pilot banks' branch that drives a single
buffer more than 15 um from its output moves beside that buffer, legalized
with every other cell locked. It moved 14 gates; the eight write-buffer gates
now sit 1.9 to 2.6 um from their buffers, and the distance is carried by the
nets into the gates from ``clkbuf_1_0__f_banks_clk`` (``BUFx16f``, eight gates
at 20 to 33 um) and ``clkbuf_1_1__f_banks_clk`` (two gates at 54 um), and by
the gates' enable nets (20 to 32 um). Applied to every branch of run m6's
clock-stage database, the same rule moved 47 gates, among them
``clock_gate_0`` by 94 um, and raised the skew at SS on placement estimates
from 72.5 to 95.5 ps, so the script names the branch.

On placement estimates the clock stage gave 69.8 ps of skew and 334.8 ps of
insertion at SS (72.1 and 241.0 ps at FF), against run m6's 72.5 and
339.9 ps. Global route had no overflow, and no clock net of the pilot banks'
branch has guides reaching more than 12 um past its pins' box; the two that
do, outside that branch, did so in run m6 too.

The detailed route took 79 minutes (16,006 violations after the first
iteration, 0 at the end, 24.2 GB at its peak). Before the edit stage, our
clock report on the route's extraction read 79.3 ps of skew and 316.6 ps of
insertion at SS; the earliest sinks were the ingress Gold-sequence registers
at 217.4 ps, as in run m6 (217.2 ps), which the ECO stage's flavour pass then
slows. On the final database and extraction it read 69.2 ps and 316.5 ps at
SS and 64.8 ps and 220.1 ps at FF.

A sign-off run on that database (``--record``, later replaced) passed every
check but ``electrical``: three loads of one net were over their slew limit
at FF, 320.3 ps against 320 ps. The net, ``net4153``, is driven by
``place4153``, a buffer that the placement stage added, and has 63 loads and
224 um of wire, 133 um of it on M3; in run m6 the same net had the same wire
length and stayed just under the limit. The ECO stage's flavour pass had made
the driver SLVT and could do no more. The edit stage's new
``mend/slew_driver.tcl`` makes such a driver ``BUFx16f`` of its own flavour,
placed in the free sites of its row so that the output net's wire still lands
on the new output pin, and routes only the input net again with every other
net held (``eco/eco_route.tcl``); ``mend/corner_guard.tcl`` checks that net as
well. Run m12 (``311b16b``) is run m11's routed database with the edit, ECO,
final and hand-off stages run again with that script: it made ``place4153``
(then ``BUFx10`` LVT) ``BUFx16f`` LVT 0.432 um further west, rerouted one net
in 1.7 minutes with no marker, and left no load over the limit at FF (312.1 ps
on the final extraction); the guard found no corner spacing marker on the two
nets that the edit stage routed again. Its sign-off (``--record``) passed
``electrical`` and failed ``routing`` and ``drc``: three corner spacing
markers on M3, each between ``net4153`` itself and a neighbour, 14 to 83 um
from the driver, and one of them also the deck's ``M3.S.6``. The held route
had counted two nets with a new or changed wire for one rerouted: the output
net, held, came back with a changed wire, and the guard checks only the nets
that were rerouted.

Run m13
-------

Run m13 (``bd07301``) is run m11's routed database again, with the edit,
ECO, final and hand-off stages run with ``mend/slew_driver.tcl`` rewritten to
route nothing: it takes the smallest larger buffer of the driver's flavour
that fits the free sites of its row with every point where a wire lands on
one of the driver's pins still on the same pin, as far from the pin's ends
as before and clear of the cell's other M1 shapes. ``BUFx12`` has
``BUFx10``'s input pin and the start of its output pin, and is 0.108 um wider,
which the free site to the right of ``place4153`` took, so ``place4153``
became ``BUFx12`` LVT where it stood and both its nets kept their wires.

Sign-off of run m13
-------------------

``make mend-signoff`` (sign-off with ``--record``, then our own checks) on
run m13's database ended ``SIGNOFF PASS lory_bfd_mend: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``own
checks: 16 passed, 0 open, 0 failed``. Every check that failed on runs m6,
m11 or m12 passes: no routing or DRC marker, no load over its slew limit, and
at both corners our clock report inside the limits. ``make mend-release``
(the same under the release bars, with its figures held to that record) then
ended ``SIGNOFF PASS lory_bfd_mend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and the own checks
again ``own checks: 16 passed, 0 open, 0 failed``.

.. table:: Own clock report on run m13's final database and extraction

   =========================  ==============  ==============  =======
   figure                     SS              FF              limit
   =========================  ==============  ==============  =======
   skew, flops and SRAM pins  69.2 ps         64.8 ps         80 ps
   insertion                  316.5 ps        220.1 ps        350 ps
   port-register spread       17.8 ps         20.3 ps         25 ps
   hold buffers               2.5%            2.5%            10%
   SLVT share                 10.1%           10.1%           35%
   =========================  ==============  ==============  =======

The latest sink at both corners is ``u_regs.core_in_reset_flag_reg`` on the
ungated branch; the earliest at SS is an estimator register
(``cov_im01[25]``) and at FF an ingress Gold-sequence register. Sign-off's
port skew is 43.4 ps at SS, 40.9 ps at TT and 40.7 ps at FF (limit 47.06),
set by that same register, and its clock slew 43.5 ps at TT (limit 60). The
core flops' mean arrival is 253.4 ps at SS, 20 ps earlier than run m6's, so
the tree meets the specification's 290 ps target less closely than before,
and ``fab_clk``'s registers now arrive 20.4 ps after the core's on average.

.. table:: Release 1.2 (run r14) and release 1.2.1 (runs m6 and m13)

   ==============================================  ===================  ===================  ===================
   figure                                          r14                  m6                   m13
   ==============================================  ===================  ===================  ===================
   cells synthesized                               60,630               61,058               61,058
   setup slack at SS, function mode (sign-off)     +2.2 ps              +8.3 ps              +0.67 ps
   hold slack at FF (sign-off)                     +2.7 ps              +0.16 ps             +3.0 ps
   port skew, core clock (limit 47.06 ps)          42.7 ps (FF)         36.3 ps (FF)         43.4 ps (SS)
   clock slew at TT (limit 60 ps)                  57.2 ps              59.1 ps              43.5 ps
   clock skew, SS / FF (limit 80 ps)               56.8 / 69.3 ps       86.8 / 71.4 ps       69.2 / 64.8 ps
   insertion, SS / FF (limit 350 ps)               313.1 / 228.1 ps     358.0 / 235.4 ps     316.5 / 220.1 ps
   port-register spread, SS / FF                   11.2 / 15.3 ps       19.5 / 21.1 ps       17.8 / 20.3 ps
   hold buffers, SLVT share                        2.1%, 8.7%           2.8%, 9.5%           2.5%, 10.1%
   idle power, share of full load                  14.3%                14.0%                14.4%
   power (sign-off workload)                       40.77 mW             40.83 mW             40.94 mW
   cell area                                       9,620.4 um2          9,713.6 um2          9,684.5 um2
   IR drop                                         1.95%                1.95%                1.95%
   routing and DRC markers                         0                    0                    0
   ==============================================  ===================  ===================  ===================

Coverage is 98.8% of lines and 98.7% of branches, and the default mutant draw
caught 29 of 30 and 20 of 20 in control logic. Setup at SS has 0.67 ps to
spare, the thinnest of the three.
