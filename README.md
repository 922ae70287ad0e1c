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

![Placed layout, run p7 at commit e7c595d](runs/img/placed_e7c595d.png)

Placed layout of run p7 (commit `e7c595d`): eight pilot banks in facing pairs
on the west, estimator in the middle band, EESM tables and control to the east.

**Status: not signed off.** The design is placed, with setup within the stage
target at the slow corner. A first clock tree exists but misses its skew,
insertion and port-spread targets; routing, GDS and a whole sign-off run are
still to come.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| testbench, coverage, mutants | signoff `design,bench,coverage,mutants` | PASS: 11 runs, 98.0% of lines and 97.8% of branches, 29 of 30 and 20 of 20 mutants | `make ci`, `e7c595d` |
| throughput | `beam_cycles * lanes` at most 512 | 512 x 1 = 512 | bench workload, `e7c595d` |
| decision latency | `latency_cycles - 256/lanes` at most 112 | 365 - 256 = 109 | bench latency, `e7c595d` |
| size | about 52,000 cells planned | 56,529 logic cells at `LANES` = 1 (62,808 at the first synthesis) | p7, `e7c595d` |
| starting utilization | 53% | 52.99%, core 244.8 x 122.0 um | p7, `e7c595d` |
| setup at SS, placed | no worse than -47 ps before the tree (sign-off: 0) | -5.9 ps, TNS -10.8 ps | p7, `e7c595d` |
| hold at FF | 0 | -12.1 ps before hold repair; +4.6 ps after the first tree | p7; c1 |
| SLVT share | at most 35% of cells | 5.6% of the placed cells; 6.1% after the first tree | p7; c1 |
| idle power | at most 15% of full load | 9.1% (placed netlist, no clock tree, estimated wires: an estimate) | `make check-idle-power` on p6 |
| clock skew, flops and SRAM pins | 80 ps | 153 ps at SS (missed) | c1 |
| insertion delay | 350 ps | 489 ps at SS (missed) | c1 |
| port-register spread | 25 ps | 63 ps at SS (missed) | c1 |
| hold buffers | under 10% of cell area | 7.9% | c1 |
| static IR drop | 2.5% per rail | not measured, no routed database | |
| DRC, LVS, antennas | signoff | not run | |

All timing figures so far use ideal clocks and wires estimated from placement,
so they are estimates. The SRAMs have typical-only Liberty views, which the
constraints derate by 10%.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design-review table, the
bit-exact reference model and its vectors, the full RTL at every `LANES` value
from 1 to 4, the self-checking testbench (eleven runs, sign-off's bench,
coverage and mutant checks pass), the constraints for both modes, and the flow
through placement with the floorplan, power grid, scan stitching and setup
repair. CI runs all of that on every landing.

Open:

- The clock tree (run c1, record "First clock tree") misses skew (153 ps),
  insertion (489 ps) and port-register spread (63 ps): the SRAMs arrive late
  instead of early, and the port registers are not yet on balanced leaf
  branches. `make clock-report` measures them and fails, as it should.
- Routing, GDS, the hand-off views and a whole `signoff run`. The later stage
  scripts are written but have not been run. Every check that a whole run
  would fail today is listed in `signoff/pending`.
- The scan shift, four-state and idle-power checks (`make checks`) pass on the
  placed netlist of run p6 (8 chains of 1,109 flops; no unknown port flag after
  reset; idle 0.69 mW against 7.6 mW of full load) but have not run on a final
  netlist.
- The locked size limit reads `cells = 104000`, twice the 52,000 cells that the
  requirements estimate. The design is held to the requirements' estimate when
  choosing `LANES`; the difference is noted here because the limit itself
  cannot be edited.

Known weaknesses:

- The AHB slave leaves its reset up to four `fab_clk` cycles after `fab_rst_n`
  rises, because the reset is synchronized. A transfer in that window gets OKAY
  with no effect, so the master must start no transfer in the first four cycles
  (stated in the interface and integration notes, and tested in
  `reset_fabric`).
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
(reference model self-check and vectors), `make signoff` (to GDS and the whole
sign-off run; not yet complete).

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
