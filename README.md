# Lory-BFD

Lory-BFD is the beam-failure detection and candidate-beam recovery monitor of
an mmWave NR handset modem. Descrambled CSI-RS and SSB pilots from the OFDM
demodulator are buffered in eight SRAM banks, one shared estimator measures
each beam's channel and 2x2 residual interference covariance on both receive
chains, and an EESM over 16 subbands gives the beam's effective SINR and its
hypothetical PDCCH error rate. From those the block counts beam-failure
instances for up to eight monitored reference signals, ranks up to 64
candidate beams into a top four, and reports on a 64-bit stream with a failure
interrupt. Software configures it over a 32-bit AHB-Lite slave on its own
clock. The block is built flat in ASAP7 at 1.0625 GHz with 15 SRAMs and owns
its clock tree and hold.

![Routed layout, run m13, release 1.2.1, scripts at commit bd07301](runs/img/routed_m13_bd07301.png)

Routed and filled layout of run m13, release 1.2.1: eight pilot banks in facing
pairs on the west, estimator in the middle band, EESM tables and control to
the east, the M8/M9 supply mesh hatched. Release 1.2's layout (run r14) is
`runs/img/routed_r14_a6134df.png`.

**Status: releases 1.2 and 1.2.1 are signed off.** Figures in this file are
from commit `bd07301` (runs m13 and r16, layout scripts) and `cb53964`
(mended bench) unless named otherwise.

Release 1.2.1 (section "Release 1.2.1") mends three RTL defects of release
1.2 and is laid out by `make mend` in a run of its own, run m13. `make
mend-signoff` on it (sign-off with `--record`, which wrote
`runs/signoff.csv`, then our own checks) ended `SIGNOFF PASS lory_bfd_mend:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
with `signoff/pending` empty, and `make mend-release` (the same under the
release bars, its figures held to that record, and our own checks) then
ended `SIGNOFF PASS lory_bfd_mend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Our own checks on it end
`own checks: 16 passed, 0 open, 0 failed`: clock skew 69.2 ps at SS and
64.8 ps at FF (limit 80), insertion 316.5 ps and 220.1 ps (limit 350)
(record "Release 1.2.1, runs m1 to m13"). `make ci` (`.ci/run` with an empty
`HOME`) passed on a clean clone of `bd07301`.

Release 1.2 is commit `468a093` with the database of run r14, signed off by
`make release` with `SIGNOFF PASS lory_bfd: 29 passed` (record "Release 1.2,
run r14"). `make` at this commit still builds it: run r16, `make gds handoff`
from an empty build folder at `29feb80`, wrote every database byte for byte
equal to r14's, and the block's stage inputs have not changed since. The frozen sources (`rtl/`, `tb/`, `model/`, the locked
vectors) are release 1.2's.

Release 1.1 stays available: it is commit `44d3d3b` with the database of run
r11 (record "Release 1.1, run r11"); to build it, check out `44d3d3b` and run
`make signoff`.

## Targets and results

Figures from run r14, release 1.2 (record "Release 1.2, run r14" in `runs/`),
except where named otherwise. Release 1.2.1's run m13 is compared with them in
record "Release 1.2.1, runs m1 to m13"; it meets every limit of this table,
with thin margins in places (setup +0.67 ps at SS, hold +3.0 ps at FF,
sign-off's port skew 43.4 of 47.06 ps at SS, idle power 14.4% of 15%). Release 1.1's
figures (run r11) are in the section "Release 1.2" beside them.

| target | limit | measured |
|---|---|---|
| testbench | signoff `bench` | PASS, 16 items, twelve runs |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.4% |
| mutants | 26 of 30 and 14 of 20 in control logic | default draw: 29 of 30 and 20 of 20. Seeded draws 11, 23, 5 and 37: 28, 28, 30 and 29 of 30, and 19, 18, 19 and 20 of 20 (record "Mutant draws", `4151f8e`) |
| gate-level runs, equivalence | signoff `gatesim`, `equiv`, `rtl` | PASS on the synthesized and the final netlist |
| throughput | `beam_cycles * lanes` at most 512 | 512 x 1 = 512 |
| decision latency | `latency_cycles - 256/lanes` at most 112 | 365 - 256 = 109 |
| size | about 52,000 cells planned | 60,630 cells synthesized; 65,774 placed cells with tree, repair, hold and crossing cells |
| die area (goal) | at most 31,500 um2 | 31,449 um2, core 244.6 x 122.0 um, 53% at the floorplan, 56.2% routed |
| setup, func, SS | 0 | +2.2 ps (extracted, OCV 5%) |
| hold, func, FF | 0 | +2.7 ps |
| hold, shift | 0 | met: +21.3 ps at SS, +17.2 ps at TT, +2.7 ps at FF (sign-off); the flow's listing of endpoints between the clocks reads +46.1 ps at SS and +18.0 ps at FF (`reports/5_eco_shift_hold.txt`) |
| clock slew | 60 ps (signoff) | 57.2 ps |
| clock skew, flops and SRAM pins | 80 ps | 56.8 ps at SS, 69.3 ps at FF (`scripts/clock_report.tcl` on SPEF) |
| insertion delay | 350 ps | 313.1 ps at SS, 228.1 ps at FF |
| port-register spread | 25 ps | 11.2 ps at SS, 15.3 ps at FF; sign-off's port skew 42.7 ps (limit 47) |
| hold buffers | under 10% of cell area | 2.1% |
| SLVT share | at most 35% of cells | 8.7% |
| idle power | at most 15% of full load | 1.81 mW, 14.3% of 12.7 mW (TT, routed netlist and SPEF, `make check-idle-power`) |
| static IR drop | 2.5% per rail | 1.95% (13.6 mV) |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass (the DRC deck ran on 65 of the die's 325 windows as sign-off chose, and on two more draws, seeds 7 and 13, which pass too) |
| port buffers, signal slew | signoff `electrical` | every port buffered, no slew or capacitance over |
| scan | 8 balanced chains | 8 chains of 1,216 to 1,217 flops, shift simulation passes (`make check-scan`) |
| four-state after reset | no unknown control output | passes (`make check-four-state`) |

The SRAMs have typical-only Liberty views, which the constraints derate by 10%,
so every timing figure that involves them is an estimate.

Run r14's sign-off figures are in `runs/signoff.csv`, written by the sign-off
step of its `make signoff` (`signoff run --record`); the release run held its
own figures to them. Sign-off's notes on the release run, as printed: the DRC
deck ran on 65 of the die's 325 windows, and 29,227 markers in 16 in rules that
stock blocks break too were not judged; the SRAMs are black boxes taken as
their LEF pins; static IR drop with ideal supplies on the M9 pin shapes; nets
with a non-default rule were held to the LEF's spacing; the RTL comparison ran
with `scan_en` and `scan_mode` at 0.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design-review table
(R1 to R25, each with its test or run), the bit-exact reference model and its
vectors, the RTL (frozen at `70446ed`), the self-checking testbench, the
constraints for both modes, and the flow from synthesis through the ECO stages
to GDS and the hand-off views (`make handoff`: GDS, abstract with M8/M9 supply
pins, timing models and SPEF at SS and FF, netlist, SDC of both modes, clock
arrival at the SRAMs and root gates, scan chain table; see the integration
notes). Every sign-off check passes under the release bars on run r14, which
was built in one `make signoff` from an empty build folder, and
`signoff/pending` is empty. The closure targets (clock skew, insertion,
port-register spread, hold buffers, SLVT share, idle power, function- and
shift-mode hold, clock and signal slew, port buffers, die outline) are met on
run r14. Of release 1.2's own targets (section "Release 1.2"), the hold cells,
clock power, cell area and count, and the routed database without a full
reroute are met.

Release 1.2.1: closed are the three mends (`mend/rtl.patch`), the change's
testbench and model with a failing-before, passing-after part for each defect
and the frozen checks that the mends change named in the record, the
acknowledge check of the bridge (`make mend-bridge-check`, in CI), the
specification's and interface's account of the mended design, and run m13's
layout, signed off by `make mend-release` (`SIGNOFF PASS lory_bfd_mend: 29
passed`) with `signoff/pending` empty and our own checks passing, clock skew and
insertion at both corners among them.

Open:

- `make release` (both designs in one run) was not run on this commit;
  `make mend-release` was, and release 1.2's own `make release` passed at
  `468a093`.
- Seeded mutant draws on the mended design (seeds 11, 23, 5 and 37: 28, 28,
  29 and 29 of 30, and 18, 18, 19 and 20 of 20) left two survivors that
  release 1.2's draws did not have, each changing one slot's timer expiry.
  Part `counter_hold` of `mend_failure` now fails on each, applied slot by
  slot in probes, and the four seeds drawn again with it catch both (28, 28,
  30 and 29 of 30, and 19, 18, 19 and 20 of 20; record "Release 1.2.1, runs
  m1 to m13"). The other survivors are of the kinds that the specification
  explains for release 1.2, not read again for the mended RTL.
- Run m13's margins are thin in places: setup +0.67 ps at SS, hold +3.0 ps
  at FF, sign-off's port skew 43.4 ps at SS against 47.06, and idle power
  14.4% of full load against 15%; clock slew is 43.5 of 60 ps.
- The run's own edits are written for this design: `gate_beside_buffer.tcl`
  names the pilot banks' branch (applied to every branch, its rule moved 47
  gates and raised the skew at SS to 95.5 ps on placement estimates),
  `slew_driver.tcl` resizes only a buffer whose row has room for a larger one
  with the same pin access, and `port_clock.tcl` measures the scan chain ends against the mean of
  all core flops, not against the port registers that sign-off holds, since
  the flow's clock stage balances only the pilot and report ports' registers
  and not the scan ports'.
- A route of a few nets with every other net held (`eco/eco_route.tcl`)
  leaves corner-spacing markers against the held wires, which the router
  does not see, and can change a held net's own wire: run m12's route of one
  input net came back with the held output net changed and three corner
  spacing markers on it (record "Release 1.2.1, runs m1 to m13"). The edit
  stage's one such route (one net) is checked by `mend/corner_guard.tcl`;
  the procedure is not fit for larger edits.
- In the mended testbench a withdrawal that arrives exactly in the bridge's
  `EXECUTE` state is not reached, and the sweeps that cut a fabric reset
  between the datapath's take and acknowledge were placed at one lane.
- The candidate-threshold change is deferred (section "Candidate-threshold
  change (deferred)").

- Idle power meets release 1.2's 1.9 mW but not its 13% of full load:
  1.81 mW, 14.3% of 12.7 mW on r14. The share rose while the figure fell because full-load
  power fell further (12.7 against 16.3 mW). Three attempts missed it, each judged on the
  clock stage's database with estimated wires (record "Clock stage after run
  r12"): the tree sized to its loads (r12's clock stage, 1.90 mW, 14.28%), the
  port registers' tree sized as well (c34, 1.79 mW, 13.55%, but the
  port-register spread rose to 28.3 / 29.1 ps against 25), and a looser edge
  for buffers that drive no flop (c37, 1.91 mW, 14.3%, insertion 363.9 ps
  against 350). What limits it is the ungated branch: 742 flops over the whole
  die reached through about 150 buffers, 1.26 mW of c34's 1.79 mW idle (`make
  idle-breakdown`), and the port registers' path through that branch's trunk,
  which the flow holds at the builder's `BUFx24` for the port spread. Bringing
  those flops together in placement, or gating the `u_regs` registers in the
  RTL, was not tried.
- SLVT share is 8.7% against release 1.1's 8.6%, which the target asked to
  hold. The SLVT cells fell from about 6,490 to about 5,720, but 9,700 RVT hold
  buffers left, so the share rose by 0.1 point. A study on r13's final
  database (`scripts/leakage_swap.tcl`, `SWAP_MARGIN` 50) moved 3,329 SLVT
  logic cells with at least 50 ps of setup slack to LVT and kept setup at
  +0.4 ps on the flow's timing; it is not in the flow, and no second or third
  attempt was made.
- The shift-mode crossings at SS are narrower than release 1.1's (+46.1
  against +79.6 ps): the clock stage delays the fabric clock only until the
  core-to-fabric side would fall under its 25 ps margin at either corner, and
  FF binds first. At FF, where hold is tightest, the worst
  register-to-register crossing is +22.1 ps against r11's +15.4 ps.
- Ten mutants of the five draws survive; each is explained in the
  specification (Verification, "Surviving mutants"). Only one, seed 23's
  `pass_two_pending` in `beam_held`, changes no register. The other nine change
  a register for a while that no port, report word or register read uses
  while it differs: three clock-gate enables, a timer cleared one edge later
  inside a reset, the estimator's queue head, a repeated scratch store, an
  EESM operand whose product is 0 there, control's report word one cycle
  later, and the write buffer's extra copy of a beat (the default draw's
  survivor, whose `pil_ready` can fall a cycle early). The arguments for the
  estimator, EESM and gate mutants rest on probes in simulation that the
  repository does not keep.
- The locked size limit reads `cells = 104000`, twice the 52,000 cells that the
  requirements estimate. The design is held to the requirements' estimate when
  choosing `LANES`; the difference is noted here because the limit itself
  cannot be edited.

Known weaknesses:

- Test `errors` step 11 tells a cut-through start from a banked one by when
  `CNT_MEASURED` counts the beam, with 40 cycles of margin at one lane; at
  four lanes the window would shrink to about 64 cycles and the read would
  fall at its edge (`make lanes` does not run `errors`).
- The write-mask copies for bank pairs 2 and 3 are not reached as the second
  of two beats leaving the write buffer at one lane.
- A transfer presented while `fab_rst_n` is still low makes the slave hold
  `ahb_readyout` low for two cycles, because a synchronous slave cannot see the
  pin at once. A master that shares the reset presents none.
- A write whose data phase falls in the cycles before the slave sees a fabric
  reset takes whatever `ahb_wdata` then holds.
- The EESM normalizes R00 and R11 to 15 bits before the diagonal load, which
  costs one bit of determinant precision and moves the SINR slightly when the
  interference is small (about 0.03 dB at R00 = 128).
- The exact stalled state of review case R17 (EESM stalled, estimator idle)
  cannot be reached in this design, so its test covers the reachable cases.
- The clock stage names each SRAM clock buffer and its net alike; the ECO stage
  renames the nets.
- One mutant, the reset value of the ingress bank-write strobe, changes no
  output (the stale write is always overwritten before it is read); the tool
  cannot prove that within its time, so it survives whenever it is drawn.
- The EESM's final sum wraps at 32 bits in the model and saturates in the RTL;
  they agree over the stated beta range only.
- Release 1.2 meets its timing with thin margins at sign-off: setup +2.2 ps at
  SS, hold +2.7 ps at FF in both modes, clock slew 57.2 ps against 60, and
  sign-off's port skew 42.7 ps against 47.
- OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so in the shift mode's constraints (which hold `scan_en` at 1) the
  gated registers have no clock in the flow, while sign-off times them. The
  flow's shift sessions therefore read those constraints with `scan_en` free
  (`flow_scan_free`); before that, run r13 missed shift hold by 4.4 ps (record
  "Release 1.2 candidate, run r13"), and the margin study of run r11 had
  counted the same 30 ps as estimate error.
- The ECO stage's buffer repair with an incremental reroute (`eco_reroute`)
  and its edits with a full reroute (`eco_edits`) are off; the clock stage
  adds the crossing cells before routing. Incremental detailed routes on this
  flow's databases kept over a thousand M1 and M2 spacing violations three
  times (runs e1, f7 and f9); that the cause lies in the routes read back from
  the database is inferred from those runs, not shown.
- The fabric clock's seven delay cells put its mean register arrival at
  262.5 ps at SS and 170.7 ps at FF, beside the core's 270.6 and 170.4 ps;
  port budgets follow the tree, and the integration notes give the figures.
- The hold margins of the clock stage and global route (13 ps) and of the
  shift view (10 ps) come from the study on run r11, not on r14's own
  database; paths from data inputs carry 25 ps more.

## Release 1.2.1

Release 1.2.1 mends three defects of release 1.2 and adds nothing else:

- Bridge: a table or results access that a fabric reset withdraws no longer
  holds the bridge, and so every later access, until the datapath answers it.
- Ranking: a top-four member that is no longer a candidate at its next
  measurement counts as worsened, so the rescan rebuilds the list without it.
- Counters: a write of `BFI_MAX` or `TIMER_LOAD` clears all eight
  failure-instance counters, and a write of `RS_CFG[i]` clears counter i
  (3GPP TS 38.321, section 5.17).

The frozen sources stay as release 1.2 has them, so `make` still builds run
r14's database and the locked testbench and vectors still pass on it. The
mends are patches in `mend/` (`rtl.patch`, `tb.patch`, `model.patch`) that
`make mend-sources` applies to a copy under `build/mend/src`, and `make mend`
lays the mended RTL out from synthesis with the block's own flow in a folder
of its own (`build/mend/flow`, hand-off views in its `handoff` folder). Edits
of the run's own, in `mend/`, close it. In the clock stage, once the tree is
built and before any route, `gate_beside_buffer.tcl` moves each leaf clock
gate of the pilot banks' branch that drives a single buffer more than 15 um
away to beside that buffer, so that no weak gate drives a long
double-spaced net through the channel between the banks. On the routed
database `sync_clock.tcl` puts the core reset synchronizer's two stages on
one clock driver and `corner_guard.tcl` checks the net it routes again for
corner spacing, and `slew_driver.tcl` gives a buffer whose net has a load
over its slew limit at FF the smallest larger size that fits its row with
both its nets' wires kept on its pins, so that no net is routed again. After the flavour pass `port_clock.tcl` with
`port_clock_timing.tcl` speed the clock path of a scan chain end that arrives
late, by flavour. Two scripts stay in `mend/` outside the build:
`gate_size_cts.tcl`, run m6's resize of two gates of that branch in the clock
stage, runs with the Makefile of commit `1a3e67e`; `gate_place.tcl`, which
moves leaf gates to their loads' median before the tree, runs at `bd07301`
as a `PLACE_SCRIPTS` edit of the flow's place stage, as in runs m9 and m10
(`GATE_MOVE_SCOPE` set to a root gate's net or to `all`, and no clock-stage
edit). Release 1.2.1's sign-off configuration
is `signoff/lory_bfd_mend.toml`, with the same locked limits and a bench of
twelve runs in which the four runs whose expectations the mends change
(`failure`, `ranking`, `reset_fabric`, `hazards`) are replaced by their
`mend_` versions. Record "Release 1.2.1, runs m1 to m13" gives
the tests that fail on the frozen RTL and pass on the mended one, the frozen
checks that the mends change, and runs m1 to m13.

## Candidate-threshold change (deferred)

The candidate-quality threshold `CAND_MIN` at 0x003C, planned as release 1.3,
is deferred and is not part of any design that is built now. It was made as
an engineering change on release 1.2's final database, and its files stay in
the tree outside the build and CI: `eco/cand_min/` (patches of the RTL, model
and testbench, the added logic as its own netlist, the logic, route and mend
stages, and its sign-off configuration `lory_bfd_eco.toml`), `eco/eco_route.tcl`
and `eco/route_study.tcl`, and its vectors `tests/cases/cand_min*.hex`. They
run with the Makefile of commit `fe987fa` (`make eco-sources`, `make
eco-handoff`, and `signoff run signoff/lory_bfd_eco.toml`, where that commit
keeps the configuration). Where it stopped, from run r15 (records
"Verification of the CAND_MIN change", "Incremental route on the final database" and
"Release 1.3 change on run r14"): its bench passed 16 of 16, 197 cells were
added with none moved or removed and 628 nets rerouted, and its sign-off ended
`SIGNOFF FAIL lory_bfd_eco: 26 passed; failed: routing, drc`, with 204
corner and end-of-line spacing markers between the change's new wires and the
wires it held, and 48 corner-to-corner markers of the kit's deck. Those two
misses were listed while the change was built; they are not listed now,
because its configuration is not run.

## Release 1.2

Release 1.2 recovers power and area on the same block, at the same clock,
outline and limits, with no RTL change: the clock tree is sized to its loads,
the scan chains are stitched again leaf by leaf once the tree is built, each
hold repair holds a margin measured against the extraction, the shift-mode
crossing cells go in before routing, and no routed database is routed again.
Version 1.2 is commit `468a093` with the database of run r14 (`make signoff` on
`a6134df`); verdict `SIGNOFF PASS lory_bfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. The records "Hold cells and clock power of
run r11", "Clock stage for release 1.2", "Release 1.2 candidate, run r12",
"Clock stage after run r12", "Release 1.2 candidate, run r13" and "Release
1.2, run r14" give the way there; runs r12 and r13 failed sign-off and are
not releases.

| figure | r11 (release 1.1) | target for 1.2 | r14 (release 1.2) | met |
|---|---|---|---|---|
| hold buffers | 11,751 cells, 856.6 um2, 8.0% of standard-cell area | at most 3.0%, hold met at FF in both modes | 2,828 cells, 206.2 um2, 2.1%; hold +2.7 ps at FF in both modes | yes |
| where the hold cells end (`make hold-census`) | about 9,700 at scan SI pins | reported before and after | SI 384 cells, D 1,923, SRAM 227, other 207, mixed 86; 96.6% of SI pins have no hold cell before them | reported |
| clock network power (`signoff run`, workload, TT) | 5.73 mW | at most 4.6 mW (floor 0.85 mW strict, 1.00 mW practical, record "Hold cells and clock power of run r11") | 3.20 mW | yes |
| standard-cell idle power (`make check-idle-power`, TT) | 2.37 mW, 14.5% | at most 1.9 mW and at most 13% | 1.81 mW, 14.3% of 12.7 mW | 1.9 mW yes; 13% no, open |
| standard-cell area and count | 10,741.3 um2, 75,480 placed cells | lower, by kind | 9,620.4 um2, 65,774 placed cells (table below) | yes |
| SLVT share | 8.6% | held or lower; at most 35% | 8.7% | no, open (0.1 point over) |
| ECO edit stage | 6 + 217 delay cells after routing, every net routed again (79 min) | no full reroute of a routed database | edits off; 7 fabric and 121 D-pin delay cells added in the clock stage; the flavour pass moved no cell and rerouted no net | yes |
| shift crossings, SS / FF | +79.6 / +15.4 ps | at least as wide, or the reason | +46.1 / +22.1 ps register to register (+18.0 ps at FF from `scan_in[7]`) | FF yes; SS narrower, reason in the open list |
| clock skew, SS / FF | 36.3 / 50.6 ps | at most 80 ps | 56.8 / 69.3 ps | yes |
| insertion, SS / FF | 325.3 / 232.2 ps | at most 350 ps | 313.1 / 228.1 ps | yes |
| port-register spread, SS / FF | 15.5 / 18.2 ps | at most 25 ps | 11.2 / 15.3 ps | yes |
| setup at SS, function mode | +7.1 ps | at least 0 | +2.2 ps | yes |
| static IR drop | 1.96% | at most 2.5% | 1.95% | yes |
| total power (`signoff run`, workload, TT) | 43.39 mW | none | 40.77 mW | |
| wire length | 416,225 um | none | 441,340 um | |

Standard cells by kind (`make cell-kinds` on each final database):

| kind | r11 cells | r11 um2 | r14 cells | r14 um2 |
|---|---|---|---|---|
| logic and other buffers | 51,237 | 5,487.4 | 51,286 | 5,492.1 |
| flops and latches | 9,730 | 3,546.5 | 9,730 | 3,546.5 |
| hold buffers | 11,751 | 856.6 | 2,828 | 206.2 |
| clock tree buffers | 1,615 | 692.1 | 1,628 | 316.5 |
| clock gates | 181 | 50.4 | 181 | 50.4 |
| clock dummy loads | 749 | 92.5 | 0 | 0.0 |
| crossing delay cells | 217 | 15.8 | 121 | 8.8 |
| standard cells | 75,480 | 10,741.3 | 65,774 | 9,620.4 |

The r11 column is from the records of release 1.1 and of its hold cells and
clock power, and the r14 column from its sign-off report, clock report, own
checks and `make cell-kinds`, `make hold-census` on its final database. The
two DRC window draws of the release database (seeds 7 and 13) pass.

## Release 1.1

Release 1.1 adds, on top of run f10's flow, the tests for the survivors of
four more mutant draws (record "Mutant draws"), `make release`, and one
unused ECO setting moved to an allowed cell (`bfbee68`). No RTL changed.
`make handoff` gives the views that chip integration takes, listed with their
digests in `MANIFEST.txt`: the routed and filled GDS, the scan-inserted routed
netlist, the LEF abstract, Liberty timing models and SPEF at SS and FF, the
function and shift SDC, the clock arrival at every SRAM clock pin and root
gate at SS and FF, and the scan chain table. Run r11's views equal f10's,
except for the dates in the GDS and SPEF and the database path named in the
clock arrival reports. The integration notes (`doc/integration.rst`) give
their use.

The first `make release`, at `759b3e9`, still passed `--record` and ended at
once with `SIGNOFF ERROR`, since sign-off does not let a release run write the
record; `44d3d3b` drops it. CI (`.ci/run`, empty HOME) passed on clean clones
of `e1dc339`, which has the tests of the release, and of `b2ce85a`, the record
of run r11. The commit after `b2ce85a` adds only this note.

## Earlier releases and runs

Release 1.0 was commit `40b9db5` with the database of run f5 (`make signoff`
on a clean checkout of `3dc423a`). It ended `SIGNOFF OPEN` with shift-mode
hold, clock slew and the port-register spread listed (record "Whole sign-off
run f5 from a clean checkout"). Run f10 closed them with the ECO stage of
`8243b45` on f5's routed database and gave `SIGNOFF PASS` under `make
signoff` on a clean checkout of `bd9aeb4` (record "Routed ECO runs f9 and
f10"), but it was built stage by stage. Run r11 repeats it in one build.

## Building and testing

The project needs the installed sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutant checks, the mended sources' design and
bench checks and their acknowledge check (`make mend-bridge-check`), the flow
through placement, the early sign-off check on the placed database, and the
floorplan and scan check with its planted-fault case. Other targets: `make place`, `make image`,
`make checks` (scan shift, four-state reset, idle power and their failing
cases), `make lanes` (testbench at `LANES` 2, 3 and 4), `make cases`
(reference model self-check and vectors), `make eco` (two stages on the routed
database: the edit stage, whose edits are off since the clock stage makes them
and which then passes the routed database on unchanged, and the flavour pass,
which moves no cell or wire: early clock subtrees slowed, tree cells moved to
LVT where insertion and setup allow, setup, hold and slew mended by flavour),
`make clock-report` (skew, insertion, port-register spread, hold-buffer and
SLVT share at SS and FF), `make idle-breakdown` (idle power by clock branch,
kind and flavour), `make hold-census` (hold cells by the pin their chain ends
at, and by repair stage), `make hold-margin-study` (hold slack at FF on the
placement and global-route estimates against the extraction),
`make workload-dump clock-floor` (clock network power by part against its
floor), `make cell-kinds` (standard cells by kind), `make integration-tables`
(the clock tables of the integration notes from the hand-off views),
`make gds`,
`make handoff`,
`make signoff` (to GDS, the whole sign-off run with `--record`, then our own
checks on the final database through `scripts/own_checks.sh`, where a miss
passes only if `signoff/pending` lists its key), and `make release` (the same
under sign-off's release bars, where nothing may be open and the figures must
lie within 2% of the committed `runs/signoff.csv`, without `--record`).

For release 1.2.1: `make mend-sources` (the patched copy), `make mend-cases`
(its vectors from the patched model), `make mend` (its layout run and hand-off
views), `make mend-bridge-check`, `make mend-signoff` and `make mend-release`
(its sign-off and own checks alone); `make signoff` and `make release` run
both the block and the mended run. The flow's make targets run a build of
other sources only with the variables that `make mend` passes (`FLOW_OUT`,
`FLOW_SETUP`, `RTL_DIR`, `CTS_SCRIPTS`, `EDIT_SCRIPTS`, `ECO_SCRIPTS`); given
`FLOW_OUT` alone, they rebuild that folder from `rtl/`.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM models, netlist benches of the own checks |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the planted bad inputs of the own checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations (the block, the mended run) and the locked limits |
| `mend/` | release 1.2.1: patches of the RTL, testbench and model, the run's settings, its design description, its clock-stage edit and its edits on the routed database |
| `eco/` | the held-route procedures and the corner spacing check that release 1.2.1's edit stage uses; the deferred candidate-threshold change, outside the build |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records |
