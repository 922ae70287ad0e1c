Release 1.2.1: three mends in a run of their own (runs m1 and r16)
===================================================================

Release 1.2.1 is release 1.2 with three RTL defects mended. The frozen
sources stay as they are, so that ``make`` still builds release 1.2's
database and its locked testbench and vectors still pass on it. The mends
are patches in ``mend/`` that ``make mend-sources`` applies to a copy under
``build/mend/src``, and ``make mend`` lays the mended RTL out from synthesis
in a run of its own (``build/mend/flow``), with the block's flow, settings,
floorplan and constraints unchanged. A new run was chosen over an engineering
change on release 1.2's routed database because the mends change existing
logic in two modules rather than add a block of new logic, and because the
held-wire route of the candidate-threshold change had left 204 spacing
markers (record "Release 1.3 change on run r14").

The mends
---------

Bridge. A table or results access that a fabric reset withdraws could leave
``TABLE`` or ``RESULT`` in ``lory_regs`` only with the datapath's
acknowledge, and a new request is taken only in ``IDLE``. With the EESM
stopped at its decision (``rpt_ready`` low) or the configuration reads kept
busy by first beats, every access after the fabric reset waited, an ``ID``
read among them. Both states now leave on the withdrawal alone, with the
request dropped. The datapath acknowledges exactly two cycles after it takes
a request, and the bridge passes ``IDLE``, ``DECODE`` and ``EXECUTE`` (at
least three cycles) before it can raise a new one, so a late acknowledge
always arrives outside those states. The testbench checks this on every
acknowledge (below).

Ranking. In ``RANK`` a measurement whose beam is not a candidate went back to
``IDLE`` before the worsened test, members included, so a top-four member
whose configuration word was written again with bit 33 clear kept its place
after its own measurement. A member that is not a candidate now counts as
worsened, and the rescan rebuilds the list without it. A non-candidate that is
not a member is still skipped.

Counters. A failure-instance counter changed only on an instance, an expiry or
a reset, and ``lory_regs`` gave control no sign of a reconfiguration. A write
of ``BFI_MAX`` or ``TIMER_LOAD`` now raises ``counter_clear`` for all eight
slots and a write of ``RS_CFG[i]`` for slot i, registered like ``fail_clear``
and one of control's clock requests. Control clears the counter as an expiry
does, before a measurement's increment in the same cycle.

The patch adds 8 flops (``counter_clear``) and changes the next-state terms of
the bridge state, the worsened flag, the ranking state and the counters.

Verification
------------

The change's testbench (``mend/tb.patch``) and reference model
(``mend/model.patch``) add five parts, each in one of the four runs whose
expectations change (``mend_failure``, ``mend_ranking``,
``mend_reset_fabric``, ``mend_hazards``) and also alone. Each part's vector
comes from the patched model. A transfer of the new kind must end within 12
wait states, where a register access takes 5 to 7.

.. table:: New parts, on the frozen and the mended RTL

   ======================  ===========================================================  ========
   part                    frozen RTL                                                   mended
   ======================  ===========================================================  ========
   ``table_wait``          FAIL: AHB access to 0x0000 of step 1: still waiting after   PASS (5
                           13 wait states                                               waits)
   ``result_wait``         FAIL: the same message                                       PASS (5
                                                                                        waits)
   ``withdrawn_cut``       PASS (sweeps the reset across the datapath's take and        PASS
                           acknowledge, for the acknowledge check)
   ``non_candidate``       FAIL: time-out waiting for top-four report                   PASS
                           0x3F00_1084_01F4_0000
   ``counter_clear``       FAIL: read 0x0060: expected 00000000 (mask 000000ff), got    PASS
                           00008002
   ======================  ===========================================================  ========

``non_candidate`` is the defect's input exactly: measurement report
0x10CB_8000_1400_0006, then the top-four report, and ``TOP[0..3]`` read
0x8004_01F4, 0x8002_012C, 0x8001_00C8 and 0x8000_0064. ``counter_clear`` adds
a ``TIMER_LOAD`` write and ``RS_CFG`` writes of slots 5, 2 and 6, each
clearing only its own counter. Every counter-clearing write waits for the
previous beam's reports, so no part meets the either-order case of the
conflicts table.

The frozen testbench with its locked vectors passes 10 of its 12 runs on the
mended RTL. The checks that the mends change, found by comparing the locked
vectors with the patched model's on the same stimulus (the bench stops at a
run's first failure):

- ``failure``, first failing at "step 2, cycle 28608: AHB read 0x0070 of step
  1: got d5a50001, none of 2 allowed values": step 1's read, step 5 (slot 4's
  failure report moves from sequence 0x12 to 0x15, and its counter reads 0
  instead of 1), step 6 (failure report 0x23E0_0000_0000_0016 no longer
  comes), step 7 (56 ``RS_STATE`` reads give counter 0 instead of 1) and
  step 8 (27 ``RS_STATE`` reads, one ``STATUS`` read and 10 report words).
  These are the counter mend. The long count of step 8 needed a changed
  stimulus in ``mend_failure``: it writes ``RS_CFG`` of slots 1 to 7 again to
  keep slot 0 one instance ahead, and sends 33 beams instead of 31.
- ``hazards``, failing at "step 10, cycle 322486: unexpected report
  3000000000000000": part ``half_config``, where beam 33 is reconfigured as a
  non-candidate and now leaves the top four (``TOP[0]`` then reads 0 instead
  of 0x8021_04BC). This is the ranking mend; the vector
  ``hazards_half_config`` changes the same way.

The acknowledge check (``tb/lory_bridge_check.sv`` in the patched copy, run
by ``make mend-bridge-check`` and in CI) holds that every acknowledge the
bridge takes in ``TABLE`` or ``RESULT`` answers a request taken in the same
visit of that state. It reaches into the design, which sign-off's bench does
not allow, so it is built only under ``LORY_BRIDGE_CHECK``. On the mended RTL
the twelve runs pass it, and five acknowledges arrive after their request
was dropped, all in ``mend_reset_fabric``. With a planted fault in a scratch
copy of the mended RTL (the EESM's acknowledge delayed by 80 cycles) it
failed with "bridge took in TABLE visit 704 the acknowledge of a request
taken in visit 703"; ``registers`` and ``workload`` still passed with that
fault.

Not covered: a withdrawal that arrives exactly in ``EXECUTE`` (a branch of
the mended ``lory_regs`` that no run reaches), and the cut sweeps were placed
from a probe at one lane, so at other ``LANES`` values they may miss the
take-to-acknowledge window.
