Release 1.3 change on run r14 (runs r15 and v1 to v5)
=====================================================

Release 1.3 adds the candidate threshold ``CAND_MIN`` to release 1.2 as an
engineering change on its final database. The frozen sources build that
database unchanged, and the change is a set of stages on it
(``eco/cand_min``): a synthesis of the patched RTL for equivalence, the added
logic as a netlist of its own (``delta.v``, synthesized with the block's
libraries and ABC script), a logic stage that places, clocks and stitches it,
a route of the new and changed nets with every other net held, a flavour
mend, and then the frozen flow's own final, GDS and hand-off scripts on the
change's folder.

The change's own estimate, written before its first route, was 190 cells: the
140 cells of the synthesized added logic, 18 flops, a clock gate and two clock
buffers, and about 30 delay cells on the new scan hops. The review's estimate
was about 150. The goal for ``cells_added`` is twice the change's own
estimate, 380.

Base database, run r15
----------------------

Run r15 is ``make gds handoff`` from an empty build folder on a clean
checkout of ``c012259``, whose stage and hand-off inputs are those of release
1.2 (8 threads, 20:29 to 22:33, 2 h 04 min). Every database it wrote equals
run r14's byte for byte::

   1_synth.v    bbecc4058095e499  same as r14
   3_place.odb  ae499aa315215b02  same as r14
   4_cts.odb    8091683c891c2dd2  same as r14
   5_route.odb  648ce971e50c2565  same as r14
   5_eco.odb    5fb2bf15a8b8e766  same as r14
   6_final.odb  35a266117581a771  same as r14 (sha256, first 16 digits)

Only the GDS differs, in the time stamps that KLayout writes. So make still
builds r14's database, and the change's stages ran on r15's folder.

Added logic
-----------

The RTL patch gives the change in four places: the 16 ``CAND_MIN`` flops
behind their own clock gate and the decode of word 15 in ``lory_regs``, and the
threshold compare flop, the eligibility term of the new entry and the worsened
flag, and the rescan's compare in ``lory_ctrl``. No tool computes a functional
patch, so the added logic is written as a netlist of its own whose inputs
are the QN pins of the flops that the patched RTL reads, and whose outputs
replace the D nets of the registers whose function changes
(``bridge_rdata[15:0]``, ``bridge_error``, ``scan_entry`` valid) or feed the
new flops. The six loads of ``u_ctrl.in_sync_reg`` that reach only the
ranking registers move to the eligibility net; its loads in the result word
and the scan chain stay. ``eco/cand_min/patch.py`` sorts those loads by the
registers that they reach and writes the connection plan. Equivalence on the
change's placed database (the first logic stage, before any route) passed
against the resynthesized patched RTL, and so did the RTL comparison.

Clock and scan
--------------

The ``CAND_MIN`` flops sit behind ``u_regs.u_cand_min_gate.u_icg``
(``ICGx2``), fed from ``delaynet_34_core_clk``, the net that feeds the
``write_data`` flops' gate beside them, through two ``BUFx6f`` as that gate's
branch has, so that they are clocked with their neighbours. The decode flop
joins the ``control_select`` flops' gated leaf and the compare flop a leaf
of the ranking compare flops, one clock pin each.

The 18 flops were shared out one at a time to the shortest chain, so the
chains went from 1,216 and 1,217 flops to 1,218 and 1,219. Each chain takes
its share at the hop between two core flops nearest to them, after its lockup
latch. The hops leave and rejoin the chains through ``BUFx4`` taps beside the
flops, and delay cells behind the taps hold the new hops at FF.

Runs of the change
------------------

Run v1 routed the change's nets with the method of record "Incremental route
on the final database". The old nets with changed pins routed, but the 189
nets that the logic stage had created came out without a wire: the
incremental global route ignores a pin change on a net that it has no guides
for. The route session now makes such a net again (a new net takes its pins
and its name), which the global router sees. Run v2 then converged to one
marker after 24 iterations::

   violation type: Short
           srcs: net:_000125_ net:net6737
           bbox = (200.0290, 89.1720) - (200.1110, 89.1900) on Layer M2

and its second route of the two named nets, in the same session, stopped
with ``[ERROR DRT-0218] Guide is not connected to design for net _000125_``.
Each later attempt is now a session of its own on the saved database, which
routed the two nets clean in 0.8 minutes.

The flavour mend of run v3 (x1 flops, taps of ``BUFx2``) left 17 slew misses
at SS, up to 481 ps against the library's 320 ps, on the outputs of the
``CAND_MIN`` flops, which run to the read multiplexer, the ranking compare
and the rescan compare across the control band. With ``SDFHx4`` flops (run
v4), one miss was left, 325 ps at a delay cell that a ``CAND_MIN`` flop's
output reached on a far scan hop. Run v5 takes every hop off the flops'
outputs through a ``BUFx4`` tap, with the delay cells behind the taps.

Run v5 is run r15's change stages at ``87ddf90`` (8 threads). The flavour
mend read one hold miss at FF (-1.2 ps) and one slew miss at SS, and left
none after one cell slowed and one driver made faster::

   attempt  nets routed  rerouted  markers  minutes  nets with a new or changed wire
         1          310       633        1     12.7      612
         2            2         2        0      0.9        2

The first route ended on one short between ``_000125_`` and ``net6737`` on
M2, as in v2, and the second session routed those two nets clean. At SS the
``CAND_MIN`` flops are clocked at 291 to 295 ps, beside 296 to 304 ps at
their ``write_data`` neighbours, the decode flop at 320.5 ps beside 316.3 ps,
and the compare flop at 287.2 ps beside 286.1 ps. The flow's final timing
view reads setup +2.2 ps at SS and hold +2.6 ps at FF (r14: +2.2 and +2.7),
and its shift listing (``reports/6_final_shift_hold.txt``) 45 endpoints under
30 ps, none failing, worst +46.6 ps at SS and +17.7 ps at FF. From the added
logic to the GDS the stages took 26 minutes (01:05 to 01:31), against 2 h 04
min for r15's full build.

The hand-off step of ``87ddf90`` stopped in ``scripts/scan_table.py``
(``chain 7 lists 1219 cells, its header says 1218``): the logic stage's
table counted flops only, where the frozen flow's header counts the lockup
latch too. ``7530609`` corrects the header. Its build, on a copy of r15's
folder, rewrote the logic stage's database byte for byte
(``2e9ab67964bb0bd7``), so by the content stamps no later stage but the
hand-off ran, and the change's final database is the same
(``64a6d10d232cb8a1``).

Sign-off of the change
----------------------

``signoff run signoff/lory_bfd_eco.toml --record`` on r15's folder (checkout
of ``87ddf90``, in its own run) ended::

   SIGNOFF FAIL lory_bfd_eco (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9646.4 ... power_mw=40.79 ... setup_slack_ns=0.002205 hold_slack_ns=0.002552 ...

Equiv, rtl, frozen (21 clock-tree additions as listed), goals (197 cells
added, 0 removed, 1 resized, 0 moved, 628 nets rerouted), lvs, electrical,
slack, clocks, mutants and the rest passed. Lock is not applicable in a
checkout outside the workspace; ``signoff lock`` passes in it. The run wrote
the change's rows of ``runs/signoff.csv``. Routing failed::

   FAIL  routing      4 of 12 items passed, 1008 s
         fail rules/Corner_Spacing/M2: 59 ...
         fail rules/Corner_Spacing/M3: 131 ...
         fail rules/Corner_Spacing/M4: 2 ...
         fail rules/Lef58EolKeepOut/M4: 6, M5: 3; Lef58SpacingEndOfLine/M4: 1, M5: 1; Metal_Spacing/M5: 1

All 204 markers pair a net that keeps its release 1.2 wire with one that the
change's route laid: 180 with a rerouted net and 24 with a new one (each
net's DEF route on r15's change database against release 1.2's). The route
holds every kept net as special wiring, and the router does not hold its new
wires to corner spacing and end-of-line rules against special wiring, which
the route study's two corner markers on n5 had already hinted at. The kit's DRC deck finds the same fault in the 65 windows that sign-off
drew::

   FAIL  drc          3 of 5 items passed, 1376 s
         fail rule/M2.S.6: 13 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 35 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

at x 210 to 217 um, y 100 to 105 um, where the change's compare logic and
its scan hops meet the control band's held wires. Both misses stand in
``signoff/pending``. A fix, for example rerouting the kept nets
that the markers name with the rest held, or releasing the kept nets beside
the new wires, has not been tried. ``make release`` was not run, nor the two
extra DRC window draws, because this miss fails the change's sign-off.
