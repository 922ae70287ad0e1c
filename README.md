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

![Routed layout, run f5 at commit 3dc423a](runs/img/routed_f5_3dc423a.png)

Routed and filled layout of run f5 (`make signoff` on a clean checkout of
`3dc423a`): eight pilot banks in facing pairs on the west, estimator in the
middle band, EESM tables and control to the east, the M8/M9 supply mesh
hatched.

**Status: not signed off.** Release 1.0 is the database of run f5, the first
`make signoff` from a clean checkout with every stage built in one go. The
block is routed with no router or DRC marker, LVS is clean, setup meets at SS
and hold in the function mode at FF, and skew, insertion and idle power now
meet their limits. Two sign-off items fail: hold in the scan shift mode
(-131.8 ps at SS on 49 D pins of the register bridge) and clock slew at TT
(86.8 ps on 34 of 9,730 clock pins). Our own port-register spread target is
missed at SS (27.8 ps against 25). Each is listed in `signoff/pending` with its
cause. Figures below are from run f5 unless named otherwise; the record is
"Whole sign-off run f5 from a clean checkout" in `runs/`. Since the release,
the ECO stage can add cells on the routed database for all three misses, but
in run f7 (commit `74e6d99`) the detailed route of those edits did not
converge, so they are off (`eco_edits`) and the database is still f5's; the
record is "Routed ECO run f7" in `runs/`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| testbench | signoff `bench` | PASS, 16 items | f5, `3dc423a` |
| coverage, mutants | signoff `coverage,mutants` | PASS; 49 of 54 mutants caught, 4 equivalent, 1 survivor (`d_enqueue`, listed below) | f5, `3dc423a` |
| gate-level runs, equivalence | signoff `gatesim`, `equiv`, `rtl` | PASS on the synthesized and the final netlist | f5, `3dc423a` |
| throughput | `beam_cycles * lanes` at most 512 | 512 x 1 = 512 | f5, bench workload |
| decision latency | `latency_cycles - 256/lanes` at most 112 | 365 - 256 = 109 | f5, bench latency |
| size | about 52,000 cells planned | 60,630 cells synthesized; 75,248 placed cells with tree, repair and hold buffers | f5 |
| die area (goal) | at most 31,500 um2 | 31,449 um2, core 244.6 x 122.0 um, 53% at the floorplan, 60% routed | f5 |
| setup, func, SS | 0 | +5.6 ps (extracted, OCV 5%) | f5, signoff |
| hold, func, FF | 0 | met | f5, signoff |
| hold, shift | 0 | -131.8 ps at SS, -108.0 ps at FF on 49 endpoints (missed) | f5, signoff |
| clock slew | 60 ps (signoff) | 86.8 ps at TT, 34 of 9,730 clock pins over (missed) | f5, signoff |
| clock skew, flops and SRAM pins | 80 ps | 58.3 ps at SS, 58.7 ps at FF | f5, `scripts/clock_report.tcl` on SPEF |
| insertion delay | 350 ps | 323.8 ps at SS, 232.1 ps at FF | f5, same |
| port-register spread | 25 ps | 27.8 ps at SS (missed), 22.2 ps at FF | f5, same |
| hold buffers | under 10% of cell area | 8.0% | f5, same |
| SLVT share | at most 35% of cells | 9.4% | f5, same |
| idle power | at most 15% of full load | 14.6% (2.44 of 16.7 mW, TT, routed netlist and SPEF) | f5, `make check-idle-power` |
| static IR drop | 2.5% per rail | 1.97% (13.8 mV) | f5, signoff |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | f5, signoff |
| port buffers, signal slew | signoff `electrical` | every port buffered, no slew or capacitance over | f5, signoff |
| scan | 8 balanced chains | 8 chains of 1,216 to 1,217 flops, shift simulation passes | f5, `make check-scan` |
| four-state after reset | no unknown control output | passes | f5, `make check-four-state` |

The SRAMs have typical-only Liberty views, which the constraints derate by 10%,
so every timing figure that involves them is an estimate.

`signoff run` on f5 ended `SIGNOFF FAIL` with 25 items passed, because three
rows of `signoff/pending` that run f2 needed (hold at FF, signal slew, port
buffers) no longer failed and the tool asks for them to be removed. They are
removed in the release commit. Our own checks on f5 passed 16 and failed 2: the port-register spread, and the planted
fault of the four-state check, whose case script did not follow the new port
buffers. The script is mended in the release commit; the check itself passed.
`make signoff` on a clean checkout of the release commit `40b9db5`, with the
build folder of f5, found every stage and hand-off view up to date and ran the
sign-off and our own checks again on the same database. The sign-off ended
`SIGNOFF OPEN lory_bfd (not signed off): 26 passed; open: slack, clocks`, and
our own checks with 14 passed, 1 open (the port-register spread) and 0
failed, so `make signoff` itself ended without error, as it does when every
miss is listed.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design-review table
(R1 to R25, each with its test or run), the bit-exact reference model and its
vectors, the RTL (frozen at `70446ed`), the self-checking testbench, the
constraints for both modes, and the flow from synthesis through the ECO stage
to GDS and the hand-off views (`make handoff`: GDS, abstract with M8/M9 supply
pins, timing models and SPEF at SS and FF, netlist, SDC of both modes, clock
arrival at the SRAMs and root gates, scan chain table; see the integration
notes). Of the closure targets, clock skew, insertion, idle power, function-mode
hold, signal slew, port buffers and the die outline are met on run f5.

Open, each with its figure in `signoff/pending`:

- Hold in the shift mode (-131.8 ps at SS, 49 D pins of `u_regs` fed from the
  fabric side of the register bridge through one inverter). The clock stage's
  shift repair holds `scan_en` at 1, so the scan cells' D checks that sign-off
  times are not in its view. Three attempts, each recorded: a delay at the
  fabric clock's entry cannot serve, because the mirror crossing into the
  fabric leaves a window of only 19 ps at FF; a repair with `scan_en` free on
  the paths between the two clocks took 701 hold buffers and ended at
  +31.7 ps in a clock-stage trial (run c23, branch `clockfix`), but its global
  route then stopped on congestion, which was not examined; and the ECO stage
  now lists the 49 crossings with `scan_en` free (`flow/eco_shift.tcl`, which
  every build runs) and can delay each pin by four `HB4xp67` cells
  (`flow/eco_edit.tcl`), but in run f7 that edit's detailed route worked over
  the whole die at 19 minutes an iteration, stopped twice on pins without
  access points away from the edits (DRT-1231), began each retry with more
  markers, and was stopped without converging, so it is off.
- Clock slew at TT (86.8 ps, 34 pins) behind five leaf nets whose sinks lie 40
  to 95 um from their `BUFx24` driver, where the clock stage moved them. The
  same ECO edit gives such leaves a second driver beside the far sinks (nine
  leaves); it is off with the delay cells.
- Port-register spread at SS (27.8 ps against the 25 ps target); sign-off's
  port check passes. Cause: `u_front.u_ingress.pil_ready_reg` hangs 65.3 um
  from its leaf driver; the same ECO edit gives it a driver of its own, and is
  off.
- The locked size limit reads `cells = 104000`, twice the 52,000 cells that the
  requirements estimate. The design is held to the requirements' estimate when
  choosing `LANES`; the difference is noted here because the limit itself
  cannot be edited.

Known weaknesses:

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
- One mutant survives: the last term of the write buffer's enqueue guard
  (`lory_pilot_buffer`, `d_enqueue`) held at 1. The `write_buffer` part of the
  `hazards` run reaches the case at one lane (specification, Verification),
  but the mutant only writes a repeated beat a cycle later and can lower
  `pil_ready` a cycle early, which no report or register value shows.
- One mutant, the reset value of the ingress bank-write strobe, changes no
  output (the stale write is always overwritten before it is read); the tool
  cannot prove that within its time, so it survives whenever it is drawn.
- The EESM's final sum wraps at 32 bits in the model and saturates in the RTL;
  they agree over the stated beta range only.
- The ECO stage's buffer repair with an incremental reroute (`eco_reroute`)
  is off: in run e1 on f2 the reroute of 638 nets did not converge in two
  router passes. On f5 the stage had nothing to repair. Its edits that add
  cells (`eco_edits`) are off for the same kind of reason (run f7): the
  incremental detailed route on this database worked over the whole die, at
  19 minutes an iteration, and did not converge.
- The ECO stage at `d83ae7d` counted no violations, because its reports were
  captured in a procedure's own scope, and saved the database unchanged; it
  was mended at `1afa0b5` before run f5.
- The idle power meets its limit with 0.4 points to spare. The ungated branch's
  `BUFx24` tree buffers are most of it (record "Idle power of run f2 and Vt
  swaps on its database").

## Release 1.0

Version 1.0 is commit `40b9db5`, with the database of run f5 (`make signoff` on a clean checkout of `3dc423a`). The
release commit changes no input of any flow stage or hand-off view, only the
pending rows, the records, the docs and one planted-fault case script. The block is **not signed off**: shift-mode
hold, clock slew and the port-register spread are open as listed above.
`make handoff` gives the views that chip integration takes, listed with their
digests in `MANIFEST.txt`: the routed and filled GDS, the scan-inserted routed
netlist, the LEF abstract, Liberty timing models and SPEF at SS and FF, the
function and shift SDC, the clock arrival at every SRAM clock pin and root
gate at SS and FF, and the scan chain table. The integration notes
(`doc/integration.rst`) give their use and the run f5 figures.
CI (`make ci`, through `.ci/run` with an empty HOME) passed on a clean clone
of `40b9db5`. The commits after it add the record of the release run, the
note of the clock-stage trial's global route, and the ECO stage's shift-mode
list and its edits that add cells (off), with the record of run f7. With the
edits off, the ECO stage rebuilt on f5's routed database gives f5's final
database again (run f8, see the run table). `make signoff` on a clean checkout
of `b5cd78a`, with f8's build folder, rebuilt no stage and ran
the checks again: `SIGNOFF OPEN lory_bfd (not signed off): 26 passed; open:
slack, clocks`, and our own checks with 14 passed, 1 open (the port-register spread) and 0 failed; `runs/signoff.csv` did not
change. CI passed on a clean clone of `b5cd78a` (`.ci/run`, empty HOME).
The commit after it adds only this note.

## Building and testing

The project needs the installed sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutant checks, the flow through placement, the
early sign-off check on the placed database, and the floorplan and scan check
with its planted-fault case. Other targets: `make place`, `make image`,
`make checks` (scan shift, four-state reset, idle power and their failing
cases), `make lanes` (testbench at `LANES` 2, 3 and 4), `make cases`
(reference model self-check and vectors), `make eco` (the shift-mode
crossings listed with `scan_en` free, before and after; edits that add cells and reroute, written but off; then flavour changes
on the routed database that move no cell or wire: early clock subtrees slowed,
tree cells moved to LVT where insertion and setup allow, hold and slew mended;
its buffer repair with an incremental reroute is written but off), `make gds`,
`make handoff`, and
`make signoff` (to GDS, the whole sign-off run with `--record`, then our own
checks on the final database through `scripts/own_checks.sh`, where a miss
passes only if `signoff/pending` lists its key).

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records |
