Release 1.1, run r11
====================

Run r11 builds the block once from the committed files and signs it off under
the release bars. Run f10 had already passed sign-off, but its database was
put together stage by stage on run f5's routed database, so no single build
had produced it.

The build is ``make signoff`` on a fresh clone of ``bfbee68`` with an empty
build folder, on 8 threads. ``bfbee68`` has the same inputs for every flow
stage and hand-off view as the release commit ``44d3d3b``, which adds the new
tests (record "Mutant draws"), documents and ``make release``. When that
build reached its sign-off step, the step was stopped, so that the database
could go straight to the release run. Two sign-off runs then ran side by side
on the same build folder, each on 8 cores:

- ``make release`` on a fresh clone of ``44d3d3b``. It found every stage up to
  date, rebuilt nothing, and ran ``signoff run --release`` and our own checks.
- ``signoff run --record`` on the clone of ``bfbee68``, the step that ``make
  signoff`` had been stopped in, which wrote ``runs/signoff.csv``. A release
  run may not write the record, and holds its figures to the committed one.

The first ``make release``, at ``759b3e9``, still passed ``--record`` and
ended at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``44d3d3b`` drops ``--record`` from ``make release``.

Stages
------

.. table:: Stage times of r11 (wall clock, 8 threads, from the log files)

   ==========================  ==========  ================================================
   stage                       minutes     result
   ==========================  ==========  ================================================
   synthesis to placement      7           53% starting utilization
   clock tree and shift hold   9           29 far flops buffered
   global route                30          5,062 hold buffers, no overflow
   detailed route              83          0 violations after seven iterations
   edit stage                  79          6 + 217 delay cells, 9 split leaves, every net
                                           routed again: 0 violations after seven
                                           iterations
   flavour pass, final, GDS    4           13 cells faster for setup, 1 slowed for hold
   hand-off views              5           ``MANIFEST.txt`` with 12 views
   ==========================  ==========  ================================================

The build took 3 h 38 min up to its sign-off step. Both detailed routes
converged as in f5 and f10, and peaked at 24.6 and 26.4 GB::

   5_route  16812  1986  1376  38  1  1  0 violations
   5_edit   17034  2068  1387  15  3  3  0 violations

The final database (``6_final.odb``) is equal byte for byte to run f10's, and
so are the synthesized netlist, the routed database before the edit stage and
the final netlist. The GDS differs only in the dates of its library and
structure headers (read record by record), the SPEF only in its ``*DATE``
line, and the clock arrival reports only in the database path that they name.

Sign-off
--------

``make release`` on ``44d3d3b`` ended (``build/signoff/release``)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lory_bfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``signoff/pending`` empty. The release bars add the ``record`` check,
which held the run's main figures within 2% of the committed
``runs/signoff.csv``, and let nothing stay open. The record run on the same
database ended::

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lory_bfd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and left ``runs/signoff.csv`` as committed, since its figures equal f10's.
The release run took 24 minutes and the record run 23, side by side. The bench, gate-level runs,
coverage and the default mutant draw ran with the new tests of the release:
16 of 16 bench items, 24 of 24 gate-level items on the synthesized and final
netlists, and the default draw's one survivor (the write buffer's
``d_enqueue``).

Our own checks (``scripts/own_checks.sh``, run by ``make release``) ended::

   PASS scan_shift SCAN SHIFT PASS: 8 chains, 1377 shift cycles, build/flow/6_final.v
   PASS four_state FOUR STATE PASS: 602 edge checks, no unknown control output
   PASS idle_power IDLE POWER PASS: standard-cell idle power 14.5% of full load (limit 15%)
   PASS floorplan check_floorplan caught every planted fault
   PASS clock_skew SS skew: 36.3 ps (limit 80) ... flop mean 288.4
   PASS clock_insertion SS insertion: 325.3 ps late arrival at the latest core sink (limit 350)
   PASS port_register_spread SS port_spread: 15.5 ps about the mean 287.8 over 216 port registers (target 25)
   PASS hold_buffer_share SS hold_buffers: 8.0% of 10741 um2 standard-cell area (857 um2, limit under 10%)
   PASS slvt_share SS slvt: 8.6% of 75480 cells (limit 35%)
   PASS clock_skew FF skew: 50.6 ps (limit 80) ... flop mean 188.9
   PASS clock_insertion FF insertion: 232.2 ps late arrival at the latest core sink (limit 350)
   PASS port_register_spread FF port_spread: 18.2 ps about the mean 195.9 over 216 port registers (target 25)
   own checks: 15 passed, 0 open, 0 failed

and ``make release`` exited with status 0 at 08:21 UTC, 4 h 24 min after the
build began.

Sign-off's notes, as printed, name what it left out or estimated: the DRC deck
ran on 65 of the die's 325 windows, and 29,022 markers in 16 rules that stock
blocks break too were not judged; the SRAMs are black boxes taken as their LEF
pins, with typical-only timing, so paths through them, power and IR drop are
estimates; static IR drop with ideal supplies on the M9 pin shapes; one set of
RC rules for both corners; nets with a non-default rule held to the LEF's
spacing; the RTL comparison only with ``scan_en`` and ``scan_mode`` at 0.

Figures against run f10
-----------------------

The final database is f10's, byte for byte, so every figure repeats. Read
from the release run and its own checks:

.. table:: r11 against f10

   ==============================  ====================  ====================
   figure                          f10                   r11
   ==============================  ====================  ====================
   setup, func, SS                 +7.1 ps               +7.1 ps
   hold, worst over modes, FF      +5.0 ps               +5.0 ps
   shift crossings, SS / FF        +79.6 / +15.4 ps      +79.6 / +15.4 ps
   clock skew, SS / FF             36.3 / 50.6 ps        36.3 / 50.6 ps
   insertion, SS / FF              325.3 / 232.2 ps      325.3 / 232.2 ps
   port-register spread, SS / FF   15.5 / 18.2 ps        15.5 / 18.2 ps
   hold buffers, SLVT              8.0%, 8.6%            8.0%, 8.6%
   idle power                      14.5%                 14.5%
   power, IR drop                  43.4 mW, 1.96%        43.4 mW, 1.96%
   cells, cell area                75,480, 10,741 um2    75,480, 10,741 um2
   sign-off                        28 passed             29 passed (release)
   ==============================  ====================  ====================

Not done: ``make signoff`` on ``bfbee68`` did not run its own sign-off step
to the end, and its own checks did not run; the record run and ``make
release`` took their place on the same database. The DRC deck ran on 65 of
the 325 windows that sign-off chose, as on every run so far; other seeds draw
other windows and were not run on r11.
