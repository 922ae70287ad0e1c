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

![Routed layout, run r11, release 1.1 at commit 44d3d3b](runs/img/routed_r11_44d3d3b.png)

Routed and filled layout of run r11, release 1.1: eight pilot banks in facing
pairs on the west, estimator in the middle band, EESM tables and control to
the east, the M8/M9 supply mesh hatched.

**Status: SIGNOFF PASS, release 1.1.** Release 1.1 is commit `44d3d3b` with
the database of run r11. That database was built by one `make signoff` from an
empty build folder on a clean checkout of `bfbee68`, which has the same inputs
for every flow stage and hand-off view; it was stopped at its sign-off step.
`make release` on a clean checkout of `44d3d3b` with the same build folder
rebuilt nothing and ended `SIGNOFF PASS lory_bfd: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` under the release bars, with
`signoff/pending` empty, and our own checks ended `own checks: 15 passed, 0 open, 0 failed`, with status 0. The final database
is equal byte for byte to run f10's. To build release 1.1, check out `44d3d3b`
and run `make signoff`.

**Release 1.2 is not signed off.** The flow at the head of the repository
changes the clock stage to recover power and area (record "Clock stage for
release 1.2"). Its first build, run r12 at `80021cd`, cut the hold buffers
from 8.0% to 1.7% of the cell area and the placed cells from 75,480 to 65,148,
but sign-off failed on four hold items at input ports (1.5 to 11.2 ps) and on
clock slew at TT (78.6 ps on 20 pins against 60). Those items are listed in
`signoff/pending` with their causes (record "Release 1.2 candidate, run r12"),
so `make signoff` at the head ends open, not passed. The figures below are
release 1.1's unless the section "Release 1.2 candidate" names run r12.

## Targets and results

Figures from run r11 at `44d3d3b` (record "Release 1.1, run r11" in
`runs/`), except where named otherwise.

| target | limit | measured |
|---|---|---|
| testbench | signoff `bench` | PASS, 16 items, twelve runs |
| coverage | 90% of lines and branches | lines 98.5%, branches 98.4% |
| mutants | 26 of 30 and 14 of 20 in control logic | default draw: 29 of 30 and 20 of 20. Seeded draws 11, 23, 5 and 37: 28, 28, 30 and 29 of 30, and 19, 18, 19 and 20 of 20 (record "Mutant draws", `4151f8e`) |
| gate-level runs, equivalence | signoff `gatesim`, `equiv`, `rtl` | PASS on the synthesized and the final netlist |
| throughput | `beam_cycles * lanes` at most 512 | 512 x 1 = 512 |
| decision latency | `latency_cycles - 256/lanes` at most 112 | 365 - 256 = 109 |
| size | about 52,000 cells planned | 60,630 cells synthesized; 75,480 placed cells with tree, repair, hold and ECO cells |
| die area (goal) | at most 31,500 um2 | 31,449 um2, core 244.6 x 122.0 um, 53% at the floorplan, 60% routed |
| setup, func, SS | 0 | +7.1 ps (extracted, OCV 5%) |
| hold, func, FF | 0 | +5.0 ps |
| hold, shift | 0 | met (sign-off's worst hold in shift is +5.0 ps at FF, within one clock); crossings between the clocks +79.6 ps at SS, +15.4 ps at FF (`reports/5_eco_shift_hold.txt`) |
| clock slew | 60 ps (signoff) | 48.0 ps |
| clock skew, flops and SRAM pins | 80 ps | 36.3 ps at SS, 50.6 ps at FF (`scripts/clock_report.tcl` on SPEF) |
| insertion delay | 350 ps | 325.3 ps at SS, 232.2 ps at FF |
| port-register spread | 25 ps | 15.5 ps at SS, 18.2 ps at FF |
| hold buffers | under 10% of cell area | 8.0% |
| SLVT share | at most 35% of cells | 8.6% |
| idle power | at most 15% of full load | 14.5% (2.37 of 16.3 mW, TT, routed netlist and SPEF, `make check-idle-power`) |
| static IR drop | 2.5% per rail | 1.96% (13.7 mV) |
| routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass (the DRC deck ran on 65 of the die's 325 windows, as sign-off chose) |
| port buffers, signal slew | signoff `electrical` | every port buffered, no slew or capacitance over |
| scan | 8 balanced chains | 8 chains of 1,216 to 1,217 flops, shift simulation passes (`make check-scan`) |
| four-state after reset | no unknown control output | passes (`make check-four-state`) |

The SRAMs have typical-only Liberty views, which the constraints derate by 10%,
so every timing figure that involves them is an estimate.

Run r11's sign-off figures are in `runs/signoff.csv`, written by `signoff run
--record` on its database (the step of `make signoff` that was stopped) and
equal to run f10's; the release run held its own figures to them. Sign-off's
notes on the release run, as printed: the DRC
deck ran on 65 of the die's 325 windows, and 29,022 markers in 16 rules that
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
notes). Every sign-off check passes under the release bars on run r11, which
was built in one `make` from an empty build folder, and `signoff/pending` is
empty. The closure targets (clock skew, insertion, port-register spread, hold
buffers, SLVT share, idle power, function- and shift-mode hold, clock and
signal slew, port buffers, die outline) are met on run r11.

Open:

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
  the worst crossing reads +15.4 ps at FF.
- The fabric clock's six delay cells raise its mean register arrival to
  245.2 ps at SS (119.0 ps in run f5); port budgets follow the tree, and the
  integration notes give the figure.
- The idle power meets its limit with 0.5 points to spare. The ungated
  branch's `BUFx24` tree buffers are most of it (record "Idle power of run f2
  and Vt swaps on its database").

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

It runs the bench, coverage and mutant checks, the flow through placement, the
early sign-off check on the placed database, and the floorplan and scan check
with its planted-fault case. Other targets: `make place`, `make image`,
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
floor), `make gds`,
`make handoff`,
`make signoff` (to GDS, the whole sign-off run with `--record`, then our own
checks on the final database through `scripts/own_checks.sh`, where a miss
passes only if `signoff/pending` lists its key), and `make release` (the same
under sign-off's release bars, where nothing may be open and the figures must
lie within 2% of the committed `runs/signoff.csv`, without `--record`).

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
