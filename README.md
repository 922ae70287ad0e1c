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

![Routed layout, run f2 at commit be2b0a7](runs/img/routed_f2_be2b0a7.png)

Routed and filled layout of run f2 (final stage at commit `be2b0a7`, RTL frozen
at `70446ed`): eight pilot banks in facing pairs on the west, estimator in the
middle band, EESM tables and control to the east, the M8/M9 supply mesh
hatched.

**Status: not signed off.** The full design is routed with no router or DRC
marker, LVS is clean and GDS exists, and a whole `signoff run` has been made on
it. The second whole run, with `signoff/pending` brought up to date, ends
SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical fail only on
listed rows (hold in the shift mode and 2.6 ps at FF, clock and signal slew,
port buffers). Clock skew, insertion and idle power miss their limits in our
own checks. CI (`make ci`) passed on a clean clone of `29527de`. Figures below are from run f2 unless named
otherwise; the record is `runs/05_first_route.rst`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| testbench, coverage, mutants | signoff `bench,coverage,mutants` | PASS: 12 runs, 98.2% of lines and 98.1% of branches, 29 of 30 and 20 of 20 mutants | `--only lock,design,bench,coverage,mutants` at `f898f3f`; `make ci` green on a clean clone of `7601791` |
| gate-level runs | signoff `gatesim` | PASS: 12 runs on the synthesized and on the final netlist | `--only bench,gatesim` on f2, `cce9bfa` |
| throughput | `beam_cycles * lanes` at most 512 | 512 x 1 = 512 | bench workload |
| decision latency | `latency_cycles - 256/lanes` at most 112 | 365 - 256 = 109 | bench latency |
| size | about 52,000 cells planned | 56,372 logic cells (60,630 synthesized) at `LANES` = 1 | f2 |
| starting utilization | 53% | 53.0%, core 244.6 x 122.0 um; 59.1% routed | f1 floorplan; f2 |
| setup, func, SS | 0 | +10.3 ps (extracted, OCV 5%) | f2, signoff |
| hold, func, FF | 0 | -2.6 ps on 4 scan-input endpoints (missed) | f2, signoff |
| hold, shift | 0 | -173 ps at SS on 53 fabric-to-core D pins (missed) | f2, signoff |
| clock skew, flops and SRAM pins | 80 ps | 105.4 ps at SS, 95.8 ps at FF (missed) | f2, `scripts/clock_report.tcl` on SPEF |
| insertion delay | 350 ps | 362.2 ps at SS (missed), 271.6 ps at FF | f2, same |
| port-register spread | 25 ps | 11.3 ps at SS, 9.9 ps at FF | f2, same |
| hold buffers | under 10% of cell area | 5.4% | f2, same |
| SLVT share | at most 35% of cells | 10.1% | f2, same |
| idle power | at most 15% of full load | 15.6% (2.66 of 17.0 mW, TT, routed netlist and SPEF) (missed) | f2, `make check-idle-power` |
| static IR drop | 2.5% per rail | 1.97% (13.8 mV) | f2, signoff |
| clock slew | 60 ps (signoff) | 172.7 ps, 314 of 9,730 clock pins over (missed) | f2, signoff |
| routing, DRC, LVS | no marker | 0 router markers, 0 DRC markers, LVS clean | f2, signoff |
| scan | 8 balanced chains | 8 chains of 1,216 to 1,217 flops, shift simulation passes | f2, `make check-scan` |
| four-state after reset | no unknown control output | passes | f2, `make check-four-state` |

The SRAMs have typical-only Liberty views, which the constraints derate by 10%,
so every timing figure that involves them is an estimate.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design-review table with
the six cases of the second review (R13 to R18, each with a part of the
`hazards` run), the bit-exact reference model and its vectors, the RTL (frozen
at `70446ed`; a later RTL change needs a reason from a report, a review or a
failing test), the self-checking testbench, the constraints for both modes,
and the flow from synthesis to GDS with the hand-off views (`make handoff`:
GDS, abstract with M8/M9 supply pins, timing models and SPEF at SS and FF,
netlist, SDC of both modes, clock arrival at the SRAMs and root gates, scan
chain table; see `doc/integration.rst`). A whole sign-off
run and our own checks have been made on the routed database.

Open, each with its figure in `signoff/pending`:

- Hold in the shift mode (-173 ps, 53 paths from fabric flops into core D
  pins): the tester drives both clocks in phase, and the flow repairs hold
  only in the function view, where they are asynchronous.
- Hold at FF in the function mode (-2.6 ps on 4 paths) and six signal slews up
  to 5 ps over: the `eco` stage repairs both on the routed database, with the
  SPEF read for each corner. Its run e1 on f2 added 322 cells, but its
  detailed route had 1,798 violations (mostly M1 and M2 spacing) after two
  iterations and was ended (`runs/06_routed_eco.rst`), so `make final` stops
  at that stage on this database until the reroute converges.
- Clock skew (105 ps), insertion (362 ps at SS) and clock slew (173 ps): the
  clock stage met 77 ps and 348 ps on placement estimates of an earlier
  placement, but its far flop moves leave long stubs that the routed wires
  show. Run c11 (`runs/04_clock_tree.rst`) meets SS on the current placement
  but misses the FF port spread and has not been routed.
- Idle power 15.6% against 15%. The tree's 1,587 BUFx24 buffers switch 1.70 mW
  of the 2.66 mW, most of it in the ungated branch. A Vt swap of the last tree
  level and of SLVT logic with setup slack reaches 14.4% on the f2 database in a
  scratch session (see the idle power record in runs/) and has not been applied.
- Ten input ports reach logic without a buffer; the flow does not buffer its
  ports.
- `make signoff` from a clean checkout has not been run end to end; run f2 was
  built stage by stage from the commits named in its record.
- The locked size limit reads `cells = 104000`, twice the 52,000 cells that the
  requirements estimate. The design is held to the requirements' estimate when
  choosing `LANES`; the difference is noted here because the limit itself
  cannot be edited. The die outline is not in the locked limits.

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
  renames the nets. The clock stage itself is unchanged, so that it still
  builds run f2.
- One mutant survives in the current draw: the write buffer's enqueue guard
  when one held beat and the arriving beat drain together
  (`lory_pilot_buffer`, `d_enqueue`), a case that no run reaches at one lane.
  By reading the RTL, the mutant only rewrites a beat twice and can shift a
  slot's readiness or `pil_ready` by a cycle, which the bench, comparing
  reports in order, cannot see; a targeted test was tried and did not reach the
  case. The mutant check still passes (29 of 30).
- One mutant, the reset value of the ingress bank-write strobe, changes no
  output (the stale write is always overwritten before it is read); the tool
  cannot prove that within its time, so it survives whenever it is drawn.
- The write buffer's two-beats-a-cycle drain is not reached by any sign-off run
  at one lane (the coverage report lists it as uncovered). Whether the runs at
  other lane counts (`make lanes`) reach it was not checked.
- The EESM's final sum wraps at 32 bits in the model and saturates in the RTL;
  they agree over the stated beta range only.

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
(reference model self-check and vectors), `make eco` (hold and slew repair on
the routed database, rerouted incrementally, before fill), `make gds`,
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
