Verification of the CAND_MIN change
===================================

Release 1.3 adds the candidate threshold ``CAND_MIN`` at 0x003C. The frozen
testbench, model and vectors stay as they are, and the change's own copies
are built by ``make eco-sources``: the model patch adds ``CAND_MIN`` to the
reference model and the new runs to the generator, and the testbench patch
lets a run accept either of two correct report words. We ran the frozen
bench on the patched RTL, then the change's bench list through sign-off's
function checks and two more mutant draws.

Frozen bench on the patched RTL
-------------------------------

The frozen testbench and vectors, built with Verilator on the patched RTL
(``signoff run signoff/lory_bfd_eco.toml --only bench`` with the change's
``design.json`` pointed at ``tb/`` and the frozen run list for this run
only), passed 15 of 16 items::

   FAIL  bench        15 of 16 items passed, 40 s
           fail run/test=registers: BENCH FAIL: registers: step 8, cycle 4402: AHB write 0x003c of step 4: expected ERROR, got  OKAY

Step 4 of ``registers`` checks two transfers at 0x003C, a write of
0xFFFF_FFFF and a read, and expects ERROR for both. A scratch copy of the
vector with the write's response left free fails at the read::

   BENCH FAIL: registers_write_relaxed: step 8, cycle 4421: AHB  read 0x003c of step 4: expected ERROR, got  OKAY

and with both left free it passes to its end (85 us). So these two checks are
the only ones that fail, and the rest of ``registers``, which then runs with
``CAND_MIN`` at 0xFFFF (-1/256), passes. The other eleven runs pass, with
``beam_cycles`` 512 and ``latency_cycles`` 365 as in release 1.2.

The change's runs
-----------------

The patched generator (``python3 build/eco/cand_min/src/model/gen_cases.py
--out tests/cases``) writes only ``cand_min*`` files. With ``--frozen`` it
writes release 1.2's 27 vectors instead, and all 27 came out byte-identical
to the committed ones. Sign-off allows at most twelve bench runs, so the new
parts run as one run, ``cand_min``, in place of ``registers``, with both
resets between parts. Each part is also written alone.

.. table:: Parts of the ``cand_min`` run

   ==================  ===================================================================
   part                what it checks
   ==================  ===================================================================
   ``registers``       the frozen ``registers`` run with 0x003C as ``CAND_MIN`` (its
                       vector differs from the frozen one in those two lines and the
                       first)
   ``value``           reset value 0x0000_8000, every bit of [15:0], [31:16] reading 0,
                       the neighbouring words and aliases, wrong sizes, IDLE, BUSY, SEQ
   ``first_access``    a read and a write in the first cycle after a core, a fabric and
                       both resets, and in each of the eight cycles after ``fab_rst_n``
                       rises
   ``resets``          fabric resets in 48 cycles of ``CAND_MIN`` transfers while beams
                       flow and candidates are ranked, a core reset in mid-beam, and a
                       core reset in each of 24 cycles of a ``CAND_MIN`` write (0x8000
                       afterwards)
   ``edges``           one unit under, at and one unit over the threshold, both signs,
                       0x7FFF and 0x8000, a member that falls under it, and rescans
                       that skip the word one unit under it
   ``raised``          list {A 30.0, B 25.0, C 10.0, D 5.0}, ``CAND_MIN`` 0x0000_1400,
                       A at 31.0: no rescan, C and D stay; then E at 22.0 pushes D out
                       and C at 12.0 leaves by a rescan
   ``write_ranking``   a write swept over a ranking in single cycles, for a member and
                       for a beam that is not one; either outcome
   ``write_rescan``    a raising write swept over a rescan; either cut point, with only
                       beam 32 between the two values
   ``workload``        the frozen workload with ``CAND_MIN`` read at 0x8000; its 53
                       expected report words equal the frozen vector's
   ==================  ===================================================================

SINR values are placed exactly by writing ``EESM_OFFSET`` before each beam,
which moves ``SINR_EFF`` by one unit for every 256. In the sweeps both
outcomes occur at one lane. Writes issued up to 96 cycles after the last beat
(on top of 256/``LANES``) reach the ranking, and from 97 on they apply from
the next one. In the
rescan sweep the writes up to 132 put beam 32 under the new value and those
from 138 on under the old one.

Sign-off
--------

``signoff run signoff/lory_bfd_eco.toml --only design,bench,coverage,mutants
-j 4 --out build/signoff/eco_function``::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 229 s
   figures: bench_lanes=1 bench_beam_cycles=512 bench_latency_cycles=365 bench_idle_start_ns=15575 bench_idle_end_ns=19343

The twelve runs took 10.7 s of wall clock and 1,539 us of simulation
together. ``cand_min`` is the second longest at 3.0 s (358 us), after
``hazards`` at 3.4 s. Lines reached 98.46% (1,725 of 1,752) and branches
98.43% (688 of 699), and none of the points missed is in the changed lines.

.. table:: Mutant draws on the change

   =======  ===========  ===========  ==================================================
   seed     all          control      survivors
   =======  ===========  ===========  ==================================================
   default  29 of 30     20 of 20     9 (write buffer ``d_enqueue``)
   11       28 of 30     19 of 20     26, 27; control 90
   23       28 of 30     18 of 20     9, 23; control 95, 110
   =======  ===========  ===========  ==================================================

The survivors are release 1.2's for the same seeds (record "Mutant draws"),
with the same numbers. One drawn mutant lies in the changed logic, seed 23's
21 (the clock of ``u_regs.u_cand_min_gate`` stuck at 1), and ``cand_min``
catches it. Because the draws reach so little of the change, we also edited
14 points of it by hand in a scratch copy: both compares strict, unsigned or
dropped, one word bit lost in the rescan compare, the insertion and the
worsened test back on ``in_sync`` alone, the reset value, the gate's reset
term, a write bit, the upper half read back, and a decode that also takes
word 14. ``cand_min`` failed on every one, for example::

   scan_strict:  BENCH FAIL: cand_min: step 504, cycle 176737: unexpected report 3300048fec000000
   rank_strict:  BENCH FAIL: cand_min: step 501, cycle 187792: timeout waiting: 0 AHB queued, 0 beats queued, pil_ready 1, 1 reports expected, next 3100000903000000

The bench's new outcome checks were also made to fail once each on a spoiled
copy of ``cand_min_write_ranking``: both words of each two-outcome report
changed, the two values of each outcome-dependent read swapped, and a wrong
word where the second outcome has no report.

Not run
-------

The gate-level runs, the bench at two to four lanes (``tb/run_lanes.sh``),
the rest of the change's sign-off and the flow were not run here. The write
sweeps are placed for one lane, and at other lane counts they may fall
outside the ranking or rescan, which the runs still accept. The hand edits
are not kept.
