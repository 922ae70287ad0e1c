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

![Routed layout, run f10 at commit 8243b45](runs/img/routed_f10_8243b45.png)

Routed and filled layout of run f10 (the ECO stage of `8243b45` on the routed
database of run f5, then `make signoff` on a clean checkout of `bd9aeb4`):
eight pilot banks in facing pairs on the west, estimator in the middle band,
EESM tables and control to the east, the M8/M9 supply mesh hatched.

**Status: SIGNOFF PASS.** `make signoff` on a clean checkout of `bd9aeb4`,
with the build folder of run f10, ended `SIGNOFF PASS lory_bfd: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`, with
`signoff/pending` empty; our own checks on the same database (`scripts/own_checks.sh`, run by
`make signoff`): `own checks: 15 passed, 0 open, 0 failed`, and `make signoff`
ended with status 0.
Run f10 closes the three items that run f5 (release 1.0) left open: hold in
the scan shift mode, clock slew at TT and the port-register spread. The ECO
stage delays the fabric clock at its pin and the 49 crossing D pins of the
register bridge by their own delay cells, gives nine clock leaves a second
driver beside their far sinks, and routes the edited database again from its
guides (record "Routed ECO runs f9 and f10" in `runs/`). Figures below are
from run f10 unless named otherwise.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| testbench | signoff `bench` | PASS, 16 items | f10, `bd9aeb4` |
| coverage, mutants | signoff `coverage,mutants` | PASS; lines 98.5%, branches 98.4%, mutants 96.7% (control 100%), 1 survivor (`d_enqueue`, listed below) | f10, `bd9aeb4` |
| gate-level runs, equivalence | signoff `gatesim`, `equiv`, `rtl` | PASS on the synthesized and the final netlist | f10, `bd9aeb4` |
| throughput | `beam_cycles * lanes` at most 512 | 512 x 1 = 512 | f10, bench workload |
| decision latency | `latency_cycles - 256/lanes` at most 112 | 365 - 256 = 109 | f10, bench latency |
| size | about 52,000 cells planned | 60,630 cells synthesized; 75,480 placed cells with tree, repair, hold and ECO cells | f10, signoff |
| die area (goal) | at most 31,500 um2 | 31,449 um2, core 244.6 x 122.0 um, 53% at the floorplan, 60% routed | f10, signoff |
| setup, func, SS | 0 | +7.1 ps (extracted, OCV 5%) | f10, signoff |
| hold, func, FF | 0 | +5.0 ps | f10, signoff |
| hold, shift | 0 | met (sign-off's worst hold in shift is +5.0 ps at FF, within one clock); crossings between the clocks +79.6 ps at SS, +15.4 ps at FF. Run f5: -131.8 ps at SS | f10, signoff and `reports/5_eco_shift_hold.txt` |
| clock slew | 60 ps (signoff) | 48.0 ps. Run f5: 86.8 ps at TT on 34 pins | f10, signoff |
| clock skew, flops and SRAM pins | 80 ps | 36.3 ps at SS, 50.6 ps at FF | f10, `scripts/clock_report.tcl` on SPEF |
| insertion delay | 350 ps | 325.3 ps at SS, 232.2 ps at FF | f10, same |
| port-register spread | 25 ps | 15.5 ps at SS, 18.2 ps at FF. Run f5: 27.8 ps at SS | f10, same |
| hold buffers | under 10% of cell area | 8.0% | f10, same |
| SLVT share | at most 35% of cells | 8.6% | f10, same |
| idle power | at most 15% of full load | 14.5% (2.37 of 16.3 mW, TT, routed netlist and SPEF) | f10, own checks of `make signoff` (`make check-idle-power`) |
| static IR drop | 2.5% per rail | 1.96% (13.7 mV) | f10, signoff |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass (the DRC deck ran on 65 of the die's 325 windows, as sign-off chose) | f10, signoff |
| port buffers, signal slew | signoff `electrical` | every port buffered, no slew or capacitance over | f10, signoff |
| scan | 8 balanced chains | 8 chains of 1,216 to 1,217 flops, shift simulation passes | f10, own checks of `make signoff` (`make check-scan`) |
| four-state after reset | no unknown control output | passes | f10, own checks of `make signoff` (`make check-four-state`) |

The SRAMs have typical-only Liberty views, which the constraints derate by 10%,
so every timing figure that involves them is an estimate.

Run f10's sign-off figures are in `runs/signoff.csv` (written by that
`make signoff` with `--record`). Sign-off's notes on that run, as printed: the
DRC deck ran on 65 of the die's 325 windows, and 29,022 markers in 16 rules
that stock blocks break too were not judged; the SRAMs are black boxes taken
as their LEF pins; static IR drop with ideal supplies on the M9 pin shapes;
nets with a non-default rule were held to the LEF's spacing; the RTL
comparison ran with `scan_en` and `scan_mode` at 0.

Release 1.0 (run f5) ended `SIGNOFF OPEN` on three listed rows; its record is
"Whole sign-off run f5 from a clean checkout" in `runs/`, and its section
below is kept as it was.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design-review table
(R1 to R25, each with its test or run), the bit-exact reference model and its
vectors, the RTL (frozen at `70446ed`), the self-checking testbench, the
constraints for both modes, and the flow from synthesis through the ECO stages
to GDS and the hand-off views (`make handoff`: GDS, abstract with M8/M9 supply
pins, timing models and SPEF at SS and FF, netlist, SDC of both modes, clock
arrival at the SRAMs and root gates, scan chain table; see the integration
notes). Every sign-off check passes on run f10 and `signoff/pending` is empty;
the closure targets (clock skew, insertion, port-register spread, hold
buffers, SLVT share, idle power, function- and shift-mode hold, clock and
signal slew, port buffers, die outline) are met on run f10.

Open:

- Run f10 was built stage by stage: its routed database is run f5's (from
  `3dc423a`), the edit stage ran at `65af5e0` and the flavour pass at
  `8243b45`, whose edit stage has the same inputs; `make signoff` then ran on
  a clean checkout of `bd9aeb4`, which rebuilt no stage. A `make` from an
  empty build folder at this commit has not been run end to end.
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
  router passes. Incremental detailed routes on this flow's databases kept
  over a thousand M1 and M2 spacing violations three times (runs e1, f7 and
  f9), so the edit stage routes every net again from its guides (81 minutes
  in run f10). That the cause lies in the routes read back from the database
  is inferred from those three runs, not shown.
- Shift-mode hold between the clocks is met with thin margin at FF: the
  fabric clock's delay is bounded by the core-to-fabric crossings, whose sum
  with the fabric-to-core side is only 18 ps at FF before delay cells, and
  the worst crossing reads +15.4 ps at FF on run f10.
- The fabric clock's six delay cells raise its mean register arrival to
  245.2 ps at SS (119.0 ps in run f5); port budgets follow the tree, and the
  integration notes give the figure.
- The ECO stage at `d83ae7d` counted no violations, because its reports were
  captured in a procedure's own scope, and saved the database unchanged; it
  was mended at `1afa0b5` before run f5.
- The idle power meets its limit with 0.5 points to spare (run f10). The ungated branch's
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

## Run f10

Run f10 supersedes release 1.0's database; its figures are the ones above.
The flow commits after release 1.0 are `803df16` (the edit stage's delays and
allowed cells, run f9), `65af5e0` (every net routed again from its guides) and
`8243b45` (edit and flavour stages split, setup mended by flavour).
`bd9aeb4` empties `signoff/pending`; `make signoff` on a clean checkout of it
with f10's build folder gave `SIGNOFF PASS`, and CI (`.ci/run`, empty HOME)
passed on a clean clone of it. The commits after `bd9aeb4` change only the
records, the docs and `runs/signoff.csv` (written by that run). `make handoff`
gives the same views as for release 1.0, from f10's final database.
A second `make signoff` on a clean checkout of `e7fe23a`, with the same build
folder, rebuilt no stage and ended alike (`SIGNOFF PASS lory_bfd: 28 passed`,
`own checks: 15 passed, 0 open, 0 failed`, status 0), leaving
`runs/signoff.csv` unchanged; CI passed on a clean clone of `e7fe23a`
(`.ci/run`, empty HOME). The commit after it changes only the integration
notes' port-spread sentence and this note.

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
(reference model self-check and vectors), `make eco` (two stages on the routed database: the edit stage lists the
shift-mode crossings with `scan_en` free, delays the fabric clock and the
crossing D pins, gives far clock sinks a second leaf driver and routes every
net again from its guides; the flavour pass then moves no cell or wire: early
clock subtrees slowed, tree cells moved to LVT where insertion and setup
allow, setup, hold and slew mended by flavour; its buffer repair with an
incremental reroute is written but off), `make gds`,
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
