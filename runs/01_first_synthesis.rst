First synthesis and the LANES decision
======================================

Run: ``make synth`` (flow/synth.tcl, Yosys 0.69 with read_slang, ABC with the
platform's speed script, LVT, RVT and SLVT libraries at SS), RTL at commit
``bea72f3``, once with ``LANES`` = 2 (the architecture's planned value) and once
with ``LANES`` = 1. Both netlists passed ``check -assert -mapped``.

The specification planned about 52,000 cells and said that the first synthesis
replaces the estimate, with ``LANES`` set to the value whose count lies nearest.
Logic cells are counted without buffers and ties, as the sign-off size check
counts them.

.. table:: Synthesized netlists

   ========  ===========  ===========  =======  ============  =============
   LANES     logic cells  all cells    flops    cell area     SLVT cells
   ========  ===========  ===========  =======  ============  =============
   2         76,577       82,401       8,407    10,195 um2    10,728 (13%)
   1         62,808       67,929       8,048    8,452 um2     9,055 (13%)
   ========  ===========  ===========  =======  ============  =============

(All cells exclude the 15 SRAMs. Cell area is the Liberty area of the standard
cells before the scan swap.)

Each estimator lane costs about 13,800 logic cells, most of them in the eight
21 x 21 bit products of pass two and the accumulator adders behind them. The
EESM alone is about 21,000 cells, because its two shared product units,
exponent sum and three log2 steps are fixed by the bit-exact arithmetic, so even
one lane lands 21% above the estimate. We take ``LANES`` = 1, which is 10,800
cells from 52,000 against 24,600 for two lanes. The throughput goal scales with
the lane count (512/``LANES`` cycles a beam) and the latency goal subtracts
256/``LANES``, so both still hold: at commit ``a74ece4`` the bench gave 512
cycles a beam and a latency of 360 cycles (104 after the second pass, limit
112). Later pipelining for the clock added cycles; the README has the current
figures.

From this run on, the RTL default of ``LANES`` is 1 and the flow synthesizes at
that value. Other lane counts keep passing the testbench (``tb/run_lanes.sh``)
but are not implemented.

The outline follows from the one-lane netlist at 53% starting utilization. The
planned core of 228 x 114 um (25,950 um2) assumed 6,760 um2 of cells. The
scan-swapped cell area is larger, so the floorplan stage sizes the core from the
netlist itself (see "Placement timing: from -823 ps to met at the slow corner").
