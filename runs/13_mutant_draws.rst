Mutant draws
============

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, from each expression's own text, and ``--seed N`` gives another
draw. The default draw had kept one survivor since the first landings. To see
how much that one draw hides, we ran it with seeds 11 and 23, and then with
two seeds of our own, 5 and 37. Every draw passed its bars (26 of 30 and 14 of
20), but together they left 21 survivors, 10 of them in control logic.

Each draw was run with ``signoff run signoff/lory_bfd.toml --only mutants
[--seed N] -j 3 --out build/signoff/mutN`` on ``bfbee68`` (before) and with
``-j 2`` on ``4151f8e`` (after). The RTL is the same in both, so each seed
draws the same mutants, with the same numbers.

Before
------

.. table:: Draws on ``bfbee68``

   =======  =============  ==============  ===================================================
   seed     all            control         survivors
   =======  =============  ==============  ===================================================
   default  29 of 30       20 of 20        9 (write buffer ``d_enqueue``)
   11       27 of 30       16 of 20        26, 27, 32; control 90, 99, 103, 109
   23       26 of 30       18 of 20        5, 9, 23, 29; control 95, 110
   5        26 of 30       19 of 20        3, 22, 29, 31; control 97
   37       27 of 30       20 of 20        4, 6, 13
   =======  =============  ==============  ===================================================

As the tool printed them (seed, number, change):

.. code-block:: text

   11  26  rtl/lory_estimator.sv:233: u_front.u_estimator.g_lane[0].u_lane.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_front.u_estimator.queue_head
   11  27  rtl/lory_ctrl.sv:198: core_reset stuck at 0 as the condition of 'timer[i] <= 16'd0;', in the logic of u_ctrl.timer
   11  32  rtl/lory_pilot_buffer.sv:233: u_front.u_pilot_buffer.wb_address[61] stuck at 1 in 'wb_address[e] & {8{wb_second[e]}}', in the logic of u_front.u_pilot_buffer.next_address
   11  90  rtl/lory_estimator.sv:468: the value after 'end else if (subband_end) begin' stuck at 1, in the logic of u_front.u_estimator.store_pending
   11  99  rtl/lory_ingress.sv:381: 's1_start || s2_start || s3_start' stuck at 0 in 's1_start || s2_start || s3_start || d_start', in the logic of u_front.u_ingress.start_in_flight
   11  103 rtl/lory_ingress.sv:181: 'busy_expected <= 8'd252' stuck at 0, in the logic of u_front.u_ingress.next_has_slot
   11  109 rtl/lory_ctrl.sv:143: 'timer[i] == 16'd1' stuck at 1, in the logic of u_ctrl.expire
   23  5   rtl/lory_ctrl.sv:203: bit 1 of a constant inverted in 'timer[i]', in the logic of u_ctrl.timer
   23  9   rtl/lory_bfd.sv:107: core_reset inverted in 'eesm_clock_request | core_reset', in the logic of u_eesm_gate.enable
   23  23  rtl/lory_eesm.sv:396: u_eesm.slot[6] stuck at 1 in 'end else if (slot[OFFSET_POWER]) begin', in the logic of u_eesm.operand_left
   23  29  rtl/lory_estimator.sv:292: u_front.u_estimator.queue_second_index[1] stuck at 1 as the condition of 'queue[queue_second_index]', in the logic of u_front.u_estimator.avoid_second_slot
   23  95  rtl/lory_report.sv:79: u_report.ctrl_rpt_ready stuck at 0
   23  110 rtl/lory_estimator.sv:137: u_front.u_estimator.pass_two_pending stuck at 0 in 'job_active || pass_two_pending', in the logic of u_front.u_estimator.beam_held
   5   3   rtl/lory_ctrl.sv:93: u_ctrl.rpt_valid stuck at 0 in '(state != IDLE) | rpt_valid', in the logic of u_ctrl.rpt_group
   5   22  u_regs.timer_load[1] stuck at 1 in 'memwr_v2', in the logic of u_ctrl.timer
   5   29  rtl/lory_ctrl.sv:152: bit 4 of 'expire[i] ? 9'd0 : 9'(counter[i])' stuck at 0 in '(expire[i] ? 9'd0 : 9'(counter[i])) + 9'd1', in the logic of u_ctrl.counted
   5   31  rtl/lory_eesm.sv:218: bit 0 of a constant inverted in 'cov_scratch ? 2'b10 : 2'b01', in the logic of u_eesm.scratch_held
   5   97  rtl/lory_ctrl.sv:598: u_ctrl.read_pending stuck at 1 in '(state != IDLE) | rpt_valid | meas_valid | cfg_rd_en | read_pending', in the logic of u_ctrl.control_clock_request
   37  4   rtl/lory_pilot_buffer.sv:385: 'second_go && second_pair[p]' stuck at 0, in the logic of u_front.u_pilot_buffer.write_mask
   37  6   rtl/lory_ingress.sv:329: u_front.u_ingress.s3_data[85] stuck at 0 in 'value == 16'h8000', in the logic of u_front.u_ingress.s3_descrambled
   37  13  rtl/lory_bfd.sv:93: u_banks_gate.enable stuck at 1

Why the benches missed them
---------------------------

Most of the killed ones sat in corners that no run reached. Each timer mutant
hits one slot of the unrolled loop. The ``failure`` run checked the timer rate
on slot 4 and exact loads with complementary patterns, but never read every
slot after each tick, so an expiry one tick early in slot 1 (11/109), a
decrement of timer 0 read from timer 2 (23/5) and a wrong load bit in slot 3
(5/22) passed, and the counter of slot 6 never reached 16 (5/29). No run filled the last free slot of the pilot buffer while a beam paused
(11/103), aborted a start still in the ingress stages (11/99), sent -32768 or
its neighbours through the descrambler (37/6), popped two beats from the write
buffer at any entry but the first or in pair 0 (11/32, 37/4), lost an abort
behind a full report path (5/3), reused scratch 0 right after a stall (5/31),
or checked that a beam placed away from the queued beams is never held back
(23/29).

Fix
---

New steps and parts, all from the specification's rules and compared with the
reference model (specification, Verification):

.. table:: New tests

   ==========================  ==============================  ====================================
   where                       what it does                    kills
   ==========================  ==============================  ====================================
   ``failure`` step 6          core reset in mid-beam with     (reaches 11/27, which survives)
                               every timer counting
   ``failure`` step 7          eight timers restarted one      11/109, 23/5, 5/22
                               tick apart, read after every
                               single tick
   ``failure`` step 8          counts to a ``BFI_MAX`` of 34   5/29
   ``backpressure`` step 4     22 beams into a stalled         11/103
                               stream, the last pausing in
                               the last free slot
   ``backpressure`` step 5     an abort held behind a full     5/3
                               report path
   ``backpressure`` step 6     scratch 0 taken again right     5/31
                               after a stall
   ``backpressure`` step 7     slot allocation with two        23/29
                               beams queued behind a stall,
                               and no beat may wait
   ``errors`` step 11          a start two to four cycles      11/99
                               after an aborted first beat
                               must not run cut-through
   ``hazards`` ``full_scale``  -32768 and its neighbours in    37/6
                               every field, both negating
                               codes
   ``hazards``                 two-beat pops at write-buffer   11/32, 37/4
   ``buffer_entries``          entries 7, 4 and 2
   ==========================  ==============================  ====================================

The testbench gained one hook for step 7 of ``backpressure``, which fails when
a beat is offered while ``pil_ready`` is low. The RTL is unchanged. The twelve
runs take 8.1 s of simulation together (about 6 s before), the longest being
``hazards`` with 433 us simulated.

The mutant check on ``4151f8e`` names the run that catches each of them. Some
of its lines (``mutants/runs/NUMBER.log`` of each draw)::

   11/109  BENCH FAIL: failure: step 7, cycle 62212: AHB  read 0x0064 of step 7: expected 00040001 (mask ffffffff), got 00040000
   11/103  BENCH FAIL: backpressure: step 4, cycle 88229: timeout waiting: 0 AHB queued, 126 beats queued, pil_ready 0, 22 reports expected, next 180bf00499000051
   11/99   BENCH FAIL: errors: step 11, cycle 50257: AHB  read 0x0030 of step 11: got 00000039, none of 1 allowed values (first 00000038, second 00000000)
   11/32   BENCH FAIL: hazards: step 15, cycle 450761: report 342: expected 124bb0026b00000a, got 124ba0025900000a (beam 9/9, sinr 619/601, bidx 59/58, ...)
   23/29   BENCH FAIL: backpressure: step 7, cycle 171791: beam 62 pil_re 162 waited for pil_ready
   5/31    BENCH FAIL: backpressure: step 6, cycle 109098: report 146: expected 1f0bf0032d00000f, got 1f0bf0034200000f (beam 60/60, sinr 813/834, ...)
   37/6    BENCH FAIL: hazards: step 14, cycle 427576: report 329: expected 1b0bf00791000001, got 1b0bf00677000001 (beam 44/44, sinr 1937/1655, ...)

After
-----

.. table:: Draws on ``4151f8e``

   =======  =============  ==============  ===================================================
   seed     all            control         survivors
   =======  =============  ==============  ===================================================
   default  29 of 30       20 of 20        9 (write buffer ``d_enqueue``)
   11       28 of 30       19 of 20        26, 27; control 90
   23       28 of 30       18 of 20        9, 23; control 95, 110
   5        30 of 30       19 of 20        control 97
   37       29 of 30       20 of 20        13
   =======  =============  ==============  ===================================================

Eleven of the 21 survivors are now caught, and the default draw is unchanged
(its check was run again on ``4151f8e``). The ten that are left are each
explained in the specification (Verification, "Surviving mutants" and "Write
buffer at one lane"). Only 23/110 changes no register at all, since
``pass_two_pending`` is never set. The other nine change a register for a
while, never one that a port, a report word or a register read uses while it
differs: three clock-gate enables that only add edges (23/9, 37/13, 5/97), a
timer that a reset clears one edge later (11/27), a queue head whose offsets
are all relative (11/26), a repeated scratch store of the same word (11/90),
an operand whose product is 0 where it differs (23/23), control's report word
one cycle later (23/95), and the write buffer's extra copy of a beat (default
9). The arguments for the estimator, EESM and gate mutants rest on invariants
that were checked with probes in simulations of all twelve runs; the probes
are not kept.

Bench and coverage on ``4151f8e``: 16 of 16 bench items, lines 98.45% and
branches 98.42%, ``beam_cycles`` 512 and ``latency_cycles`` 365 (``signoff
run --only bench,coverage,gatesim`` with the final database of run f10). The
gate-level runs passed all 24 items on f10's synthesized and final netlists.

Not done: the copies of the write-mask term for bank pairs 2 and 3 are not
reached by these parts, since at one lane the allocator gives the next beam
slot 0 or 1 here. Neither copy was drawn in these five draws.
