======================
Lory-BFD design review
======================

The plan was reviewed before any design work by reviewers who had no part in
writing it, working from the customer's requirements and the plan alone. They
worked concrete cases through it and recomputed its budgets, and reported only
faults they could show with a failing case. Findings R1 to R12 were fixed in the
plan before the RTL was started, and each has a test or run that covers it.

A second review of the plan, made while the RTL already existed, gave R13 to
R18. Each has a part of the ``hazards`` run, which we wrote from the
specification and ran on the design as it stood. Where the design fails that
part, the fix column says "fix pending", and the part stays in the run as a
miss until the fix lands.

A third review read the implementation as it had landed after the first
routed run (f2), without running anything, and gave R19 to R25. Each is
answered by a run or a test named in its row.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At four lanes a beam must take 128 cycles, one beat a cycle. An ingress
       that held each first beat for the configuration read and Gold jump, and
       stalled whenever it shared a bank group with the estimator, gave about
       130 cycles or more.
     - high
     - Fixed-depth ingress that never holds a beat, a write buffer draining two
       beats a cycle, and consecutive beams in alternate bank groups.
     - workload run at ``LANES`` = 4 by ``make lanes`` (outside sign-off),
       ``beam_cycles`` 128
   * - R2
     - Two lanes, beams A and B back to back from idle. Pass one of B starts as
       A's pass two ends, wins every bank cycle and reads REs 254 and 255
       before they are written, so B's subband 15 and covariance are wrong.
     - high
     - A slot becomes readable only when its last bank write has left the
       write buffer.
     - workload run, back-to-back beams from idle, checked against the model
   * - R3
     - A reset during idle gives root-gated flops no clock edge, so
       ``pil_ready``, ``rpt_valid``, ``rpt_irq`` and the tick-clocked timers
       keep stale or unknown values.
     - high
     - The in-reset flag is ORed into every gate enable, the port flags sit on
       the ungated branch forced by the flag, and the minimum reset length
       counts the gate latch.
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` runs from a random
       start and during idle, and ``make check-four-state``
   * - R4
     - At one lane without cut-through, pass one reads the banks and the
       latency is 620 cycles, 364 after subtracting 256/``LANES`` against the
       goal of 112.
     - medium
     - Pass one runs cut-through on its own two-RE adders at every lane count.
     - latency run at ``LANES`` = 1, the signed-off value, ``latency_cycles``
       365, which is 109 after the pass-two reads
   * - R5
     - Three lanes are allowed by the customer's requirements but do not fit
       a bank pair, and reads that restart at each pass boundary leave lanes
       idle.
     - medium
     - Three lanes use the four-bank group mapping, and the read sequencer
       issues one continuous stream tagged by slot, pass and subband.
     - workload and latency runs at ``LANES`` = 3 by ``make lanes`` (outside
       sign-off), ``beam_cycles`` 170.66 and ``latency_cycles`` 195
   * - R6
     - Both resets from a random start, then a beam at once. The ingress reads
       an unwritten configuration word and the EESM unloaded tables, so
       ``rpt_valid`` and the report FIFO go unknown.
     - medium
     - ``MONITOR_EN`` and 64 configured flags, all reset to 0. Until both are
       set a beam is accepted, dropped and counted.
     - first access after each reset in the reset runs, and
       ``make check-four-state``
   * - R7
     - Ingress branch gated while idle with ``pil_ready`` high. The first
       beat's handshake completes on the edge that opens the gate, the port
       register misses it, and the next beat aborts the beam.
     - medium
     - The pilot port register is on an ungated branch behind a leaf gate
       enabled by ``pil_valid``.
     - latency run, which starts each beam from idle
   * - R8
     - With beta 1.6 and fixed-point exp entries, exp(-SINR/beta) rounds to 0
       above about 15.6 dB, so beams at 17 dB and 28 dB both sum to 0 and rank
       by beam ID.
     - medium
     - Exponent and mantissa entries, summed relative to the weakest subband,
       over the stated SINR and beta range.
     - ranking run with candidates above 20 dB, checked against the model
   * - R9
     - Six root gates each with its own tree. Branches of very different size
       and distance differ by one or two buffer levels, 35 to 70 ps, before
       the SRAM advances are added, so 80 ps skew is missed.
     - medium
     - One tree run through all gates, SRAM clock pins detached and hung back
       with their advance, and a target arrival per branch.
     - ``scripts/clock_report.tcl`` on the routed database at SS and FF
       (run f5, record "Whole sign-off run f5 from a clean checkout"): 58.3 ps
       of skew at SS and 58.7 ps at FF, within limit; run f10: 36.3 ps and
       50.6 ps. Run f2 had failed with 105.4 ps and 95.8 ps.
   * - R10
     - Pilot port registers (west) at A and report port registers (east) at
       A + 70 ps meet the 80 ps skew, but the fewer report registers sit 48 ps
       from the mean arrival of all port registers, beyond the 47 ps (5% of the
       period) that sign-off allows.
     - medium
     - Port registers hang on leaf branches balanced to one arrival, with a
       25 ps spread target.
     - the port checks of sign-off and ``scripts/clock_report.tcl`` on the
       routed database. Run f5 passed sign-off's port check, but its spread
       was 27.8 ps at SS against the 25 ps target, from one register hung
       65 um from its leaf driver. Run f10, whose ECO gives that register a
       driver of its own (record "Routed ECO runs f9 and f10"): 15.5 ps at SS
       and 18.2 ps at FF.
   * - R11
     - (6,760 + 6,993) um2 over the first outline of 234 x 117 um is 50.2%,
       not the 53% starting utilization.
     - low
     - About 228 x 114 um for the estimate, and the outline derived from the
       synthesized cell area (245.0 x 122.0 um at one lane).
     - utilization check of ``make check-floorplan`` in CI
   * - R12
     - The read-data pins of ``fakeram_256x64`` are at the bottom of its west
       edge, so south-row banks in R0 or MY put them against the core edge,
       24 to 42 um from the middle band.
     - low
     - MX and R180 in the south row.
     - orientation check of ``make check-floorplan`` in CI, and global route
       congestion
   * - R13
     - Beams 0 to 5 are candidates and 0 to 4 are measured, with 0 to 3 in the
       top four. Beam 0 worsens and the results memory is rescanned. Beam 5
       was never measured, but its result word holds what looks like a strong
       in-sync result, from power-up or from before a core reset, and the
       rescan ranks it.
     - high
     - A beam enters the ranking only when its result word has been written
       since the last core reset and since its last configuration write.
     - ``hazards``, parts ``rescan_power_up`` (results memory filled at
       power-up by ``+results_fill``), ``rescan_after_reset`` and
       ``rescan_reconfigured`` (a ranked beam configured again, which must
       stay ranked until the next rescan, be left out of it and return when
       measured). Control whose flags only a result write changes fails
       ``rescan_reconfigured`` at the top-four report of that rescan.
   * - R14
     - A master that leaves reset with the fabric starts a write one or two
       cycles after the cycle in which ``fab_rst_n`` rises, while ``ahb_ready``
       is held high by the bus. The slave is still in reset, answers OKAY and
       drops the write, so software believes a register was set. A read in
       those cycles returns OKAY with 0.
     - high
     - Every transfer after a fabric reset is either performed with OKAY or
       refused with the two-cycle ERROR response and has no effect. OKAY
       without effect is never given. The slave samples the synchronized pin
       with each address phase and holds a transfer taken in its own reset
       with ``ahb_readyout`` low, then refuses it with ERROR.
     - ``hazards``, part ``fabric_release``, a write in each of the eight
       cycles after the cycle in which ``fab_rst_n`` rises, checked by reading
       the register back, and a read in each of those cycles
   * - R15
     - A fabric reset in the middle of a write, or a core reset in the middle
       of a read, lets the other domain finish the access with an address or
       data that no longer belong to it, so another register changes or a
       read returns OKAY with wrong data.
     - high
     - Each reset outlasts the bridge handshake in flight (17 ``core_clk`` and
       7 ``fab_clk`` cycles). After a fabric reset the target holds its old
       or its new value and nothing else has changed. A read cut by a core
       reset ends with ERROR, or with OKAY and the correct data.
     - ``hazards``, parts ``fabric_reset`` (every cycle of a register, a
       ``RESULT_HI`` and a ``RESULT_LO`` write, all registers and the
       neighbouring words checked afterwards) and ``core_reset`` (48 start
       cycles of a read)
   * - R16
     - Chain 1 delivers exact zeros while chain 0 alone would give an
       effective SINR of 9.9 dB. R is singular, N and D are both clamped to 1,
       and the beam reports -25 dB. With both chains silent the same clamps
       give +24 dB in sync, so a dead receiver looks like a good beam. One unit
       of noise on the silent chain is no better (1.2 dB reported against
       9.0 dB), because r11 is shifted to nearly nothing.
     - high
     - A silent chain leaves the SINR of the live chain, within 1 dB of the
       EESM of its own ``|h|^2 / r``. A beam without signal on either chain is
       out of sync and reports the lowest ``SINR_EFF`` of any beam. R00 and
       R11 are normalized to 15 bits and loaded by 1 before the adjugate and
       the determinant, and a subband with no numerator takes EXP index 0.
     - ``hazards``, parts ``silent_chain`` (window from a floating-point EESM
       in the case generator, apart from the model), ``zero_chains`` and
       ``weak_chain``
   * - R17
     - Beam A waits for the EESM with its estimates in one scratch memory.
       Beam B starts cut-through and is aborted at its second beat, and
       beam C then takes the scratch memory that B would have used next,
       which is A's, before the EESM has read it.
     - high
     - An aborted cut-through beam hands its scratch memory back, and no beam
       writes a scratch memory whose estimates the EESM has not yet read.
     - ``hazards``, parts ``scratch_idle`` (B starting at 14 points between
       the end of A's pass two and the end of its EESM) and ``scratch_stall``
       (the report stream stalled behind one to twelve beams). In the present
       design a stalled EESM holds the estimator busy, so B runs cut-through
       in ``scratch_stall`` only while the EESM is idle.
   * - R18
     - Software writes ``RESULT_LO`` of a configuration word and is
       interrupted before ``RESULT_HI``. If the low half reached the memory
       or set the configured flag, the beam would be measured with a new seed
       and an old kind and candidate bit.
     - medium
     - ``RESULT_LO`` only loads the staging register. The word and the
       configured flag change at the ``RESULT_HI`` write, which writes the
       whole word, so a beam with only its low half written is dropped.
     - ``hazards``, part ``half_config`` (a beam never configured, one
       configured before a core reset, and one configured now)
   * - R19
     - The clock stage moves flops onto tree nets up to 150 um away and
       balances on placement estimates with a fixed wire slope. Routed, f2
       reads 172.7 ps of clock slew with 314 of 9,730 clock pins over 60 ps,
       105.4 ps of skew at SS and 362.2 ps of insertion.
     - high
     - A flop moves only within 30 um. One that needs a net further away gets
       a ``BUFx4`` of its own beside it, so no sink hangs on a long stub. The
       ECO stage slows early subtrees by flavour on the routed wires.
     - clock-stage runs c15 to c21 (record "Clock tree without long stubs"),
       and run f5: skew 58.3 ps and insertion 323.8 ps at SS on the routed
       database, but clock slew 86.8 ps at TT on 34 of 9,730 pins behind
       five leaf nets whose sinks lay 40 to 95 um from their driver. In run
       f10 the routed edit stage gave nine such leaves a second driver beside
       their far sinks (record "Routed ECO runs f9 and f10"), and sign-off's
       clock check passes, and the clock report reads skew 36.3 ps and
       insertion 325.3 ps at SS, port-register spread 15.5 ps at SS and
       18.2 ps at FF. From release 1.2 the builder's buffers are sized
       so that every load edge stays within 40 ps at SS on placement
       estimates, and the clock stage splits the leaves still over that or
       with a sink beyond 50 um (run r12 without the split: 78.6 ps at TT on
       20 pins; run r14 with it: 57.2 ps, sign-off passes).
   * - R20
     - ``core_clk`` enters at x = 148.5 um, 24 um east of the die's centre,
       so the west sinks are reached over 146 um and the latest sink of f2 is
       an ingress flop at the west edge.
     - medium
     - The pin stands at x = 132.5 um, at the west end of the free span and
       8 um east of the centre, which leaves room for the root gates' row
       beside the bank halo (specification, Floorplan).
     - ``make check-floorplan`` (pin sides) and the clock report of run f5,
       whose insertion is 323.8 ps at SS against 362.2 ps in f2
   * - R21
     - The post-route ECO saw no wire delay at FF on most nets, reported
       -46.7 ps of hold on 1,508 endpoints and overflowed the incremental
       route.
     - high
     - The SPEF is read once per corner and before the SDC. The ECO changes
       flavours only, so it moves no wire. Its reports are captured in the
       caller's scope, since ``with_output_to_variable`` returned nothing
       inside a procedure.
     - runs e1 and e2 (record "Hold and slew ECO on the routed database") and
       the ``eco`` stage of run f5, which found setup, hold, slew and
       capacitance met at SS and FF on the routed wires
   * - R22
     - In shift mode the tester drives both clocks in phase, and the fabric
       tree arrives about 250 ps before the core tree, so 53 to 59 paths from
       fabric flops into core D pins miss hold by up to 173 ps at SS.
     - high
     - A session of the clock stage delays the fabric clock and the
       fabric-to-core D pins with ``scan_en`` free, and the rest of the
       shift-mode hold is repaired on the shift constraints with a 10 ps
       margin. No exception is taken between the clocks, since it would also
       hide the lockup latch's path.
     - ``make check-scan`` through all 8 chains, and the slack check of
       sign-off in the shift mode. On run f5 shift hold failed by 131.8 ps at
       SS on 49 D pins of the bridge's core registers: the repair session
       held ``scan_en`` at 1 and so did not see the D checks that sign-off
       times. In run f10 the routed edit stage read the crossings with
       ``scan_en`` free, delayed the fabric tree at its pin as far as the
       crossings back into the fabric kept 25 ps, and gave the 49 D pins
       ``BUFx2`` delay cells for the rest; sign-off's shift-mode hold passed
       (worst crossing +79.6 ps at SS, +15.4 ps at FF). From release 1.2 the
       clock stage adds these cells before routing (record "Clock stage for
       release 1.2"), and on run r14 sign-off's shift-mode hold passes
       (+2.7 ps at FF, register-to-register crossings +22.1 ps at FF). No exception is taken.
   * - R23
     - Ten input ports (``ahb_ready``, ``ahb_sel``, ``core_rst_n`` and others)
       drive logic without a buffer, so the block's input timing depends on
       the top's wire.
     - medium
     - Every signal port gets a ``BUFx4`` at the floorplan (the scan ports
       after stitching), moved onto its pin, with the net to the pin held.
     - electrical check of sign-off (port buffers), passed on run f5
   * - R24
     - Idle power is 15.6% of full load against 15%, and the tree is SLVT,
       whose leakage counts at idle.
     - medium
     - Broken down by branch and kind (record "Idle power of run f2 and Vt
       swaps on its database"): the ungated branch's ``BUFx24`` buffers
       switch most of it. The ECO's power pass moves tree cells to LVT as far
       as insertion and setup allow.
     - ``make check-idle-power`` on the routed netlist of run f5: 14.6% of
       full load (2.44 of 16.7 mW), within limit
   * - R25
     - The write buffer's two-beats-a-cycle drain is not reached at one lane,
       and the mutant on its enqueue guard (``d_enqueue``) survives.
     - low
     - The ``hazards`` part ``write_buffer`` reaches the drain at one lane
       (specification, Verification). The mutant changes only the timing of
       a repeated write, which no report shows, so it stays a listed
       survivor.
     - ``hazards`` run, coverage and mutants of sign-off


Release 1.3 plan
================

Release 1.3 was to add the candidate threshold ``CAND_MIN`` as an engineering
change on release 1.2's routed database. The change is deferred and kept in
``eco/cand_min``, outside the design that is built now, and the rows below
give its state when it stopped. Its plan was reviewed in the same way,
against the requirements, the released specification, RTL, flow and run
records, and gave E1 to E4. Each is answered by the run or test in its row.
The review found no fault in the reset value, the registered
threshold compare, the timing of the rescan compare after the results memory,
the idle power, the throughput or the register bridge, whose crossing the
change leaves as it is.

.. list-table:: Findings of the release 1.3 plan
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change is about 150 cells and a few hundred nets, the size of the
       routed ECO runs e1 (638 nets), f7 (270) and f9 (1,024). Each time the
       incremental detailed route worked over the whole die and kept over a
       thousand M1 and M2 spacing violations (1,798 in e1 after two passes,
       2,095 in f9 when it was stopped). Only f10, which rerouted every net
       from its guides, converged, and that breaks the change's own goal of
       rerouting at most 2% of the nets.
     - high
     - Before the change's goals are set, a null ECO (no edit) and then a
       small edit are routed on a copy of run r14's database, to show where
       the violations come from and to find a route method that converges
       there. If three well-founded methods fail, the full reroute from
       guides stands, the rerouted-nets miss is listed with its figure and
       cause, and every path is timed again.
     - null change n9 and ten-buffer edit n10 (0 markers, 10 and 40 nets
       rerouted), record "Incremental route on the final database"; the
       change itself in run r15, 633 and then 2 nets rerouted to 0 router
       markers, where sign-off's routing check still finds 204 spacing
       markers against held wires, listed as open (record "Release 1.3
       change on run r14")
   * - E2
     - A clock leaf is sized for about ten flops near 11.5 fF. Sixteen more
       clock pins and their wire take its ``BUFx4`` (SLVT) to about 23 fF,
       64 ps of transition and 13 ps more delay at SS, against a clock slew
       of 57.2 ps in release 1.2 and a limit of 60 ps, and the leaf's own
       flops see the extra delay.
     - medium
     - The new flops get a clock driver of their own beside them, fed from
       their neighbours' parent net and balanced to the flop mean. In the RTL
       patch the 16 ``CAND_MIN`` flops sit behind their own clock gate
       (``u_cand_min_gate``), which drives two ``BUFx6f`` as the neighbouring
       ``write_data`` gate does. The decode and compare flops add one clock
       pin each to a leaf of their own domain. Every endpoint, not only
       the new ones, is timed on the final extraction and mended without
       moving a cell.
     - sign-off's clocks, electrical and slack checks (passed) and the clock
       report on run r15's change database; at SS the ``CAND_MIN`` flops are clocked at
       291 to 295 ps beside 296 to 304 ps at their ``write_data`` neighbours
   * - E3
     - The chains hold 1,216 or 1,217 flops, and the change adds 18 in one
       place (16 for ``CAND_MIN``, the decode of word 15 and the ranking's
       threshold compare). On the nearest chain they give a spread of 18,
       and the floorplan check fails chains that differ by more than 2.
     - medium
     - The new flops are shared among the chains, or flops at a chain's
       boundary move to the neighbouring chain, so that the eight stay within
       2. Hold is mended on the new scan hops, and those scan nets count as
       rerouted.
     - ``make check-floorplan`` and the shift simulation of
       ``make check-scan`` on run r15's change database; the chains hold 1,218
       and 1,219 flops
   * - E4
     - The list holds A (30.0), B (25.0), C (10.0) and D (5.0), software
       writes ``CAND_MIN`` = 20.0 (0x0000_1400), and A is measured at 31.0.
       A is an eligible member that has not worsened, so no rescan runs and
       C and D stay in ``TOP[2]`` and ``TOP[3]``, where the plan had a raised
       threshold apply from the next ranked beam.
     - low
     - The specification states that members under a raised threshold leave
       only at their own next measurement, at a rescan, or when eligible
       beams push them out, and that ranking another beam does not remove
       them (Failure detection and ranking, Candidate threshold).
     - part ``raised`` of the ``cand_min`` run, from the patched reference
       model, with that exact sequence
