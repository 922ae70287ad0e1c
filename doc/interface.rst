============================
Lory-BFD interface
============================

Lory-BFD has three functional interfaces: the pilot stream from the OFDM
demodulator on the west edge, the report stream and interrupt to the L1
controller on the east edge, and an AHB-Lite slave on the north edge. The first
two run on ``core_clk`` and the AHB slave on ``fab_clk``, and the two clocks are
asynchronous. The arithmetic behind the reported values is in the
specification.


Ports
=====

.. table:: Ports

   ======================  ===  =====  ==========  =============================================================
   Port                    Dir  Width  Clock       Meaning
   ======================  ===  =====  ==========  =============================================================
   ``core_clk``            in   1                  core clock, 1.0625 GHz, south edge
   ``core_rst_n``          in   1      async       core reset, active low
   ``fab_clk``             in   1                  fabric clock, 400 MHz, north edge
   ``fab_rst_n``           in   1      async       fabric reset, active low
   ``pil_valid``           in   1      core_clk    a beat is offered
   ``pil_ready``           out  1      core_clk    the block accepts a beat
   ``pil_data``            in   128    core_clk    [63:0] RE ``pil_re``, [127:64] RE ``pil_re`` + 1
   ``pil_beam``            in   6      core_clk    beam ID, 0 to 63
   ``pil_re``              in   8      core_clk    index of the first RE of the beat, even
   ``rpt_valid``           out  1      core_clk    a report word is offered
   ``rpt_ready``           in   1      core_clk    the receiver accepts a report word
   ``rpt_data``            out  64     core_clk    report word
   ``rpt_irq``             out  1      core_clk    failure interrupt, level
   ``ahb_sel``             in   1      fab_clk     HSELx
   ``ahb_addr``            in   16     fab_clk     HADDR[15:0]
   ``ahb_trans``           in   2      fab_clk     HTRANS
   ``ahb_write``           in   1      fab_clk     HWRITE
   ``ahb_size``            in   3      fab_clk     HSIZE, must be 2 (word)
   ``ahb_wdata``           in   32     fab_clk     HWDATA
   ``ahb_ready``           in   1      fab_clk     HREADY from the interconnect
   ``ahb_readyout``        out  1      fab_clk     HREADYOUT
   ``ahb_resp``            out  1      fab_clk     HRESP, 0 OKAY, 1 ERROR
   ``ahb_rdata``           out  32     fab_clk     HRDATA
   ``scan_en``             in   1      test        scan shift enable, 0 in functional mode
   ``scan_mode``           in   1      test        scan mode, 0 in functional mode
   ``scan_in``             in   8      test        scan chain inputs, south edge
   ``scan_out``            out  8      test        scan chain outputs, south edge
   ======================  ===  =====  ==========  =============================================================

HBURST, HPROT and HMASTLOCK are not brought in, because the slave does not use
them. All outputs come straight from flops.


Pilot stream
============

A beat is transferred in a cycle where ``pil_valid`` and ``pil_ready`` are both
high, and ``pil_data``, ``pil_beam`` and ``pil_re`` are sampled only then. Each
RE is 64 bits, chain 0 I in [15:0], chain 0 Q in [31:16], chain 1 I in [47:32]
and chain 1 Q in [63:48], each signed 16-bit two's complement.

A beam is 128 beats with ``pil_re`` = 0, 2, ..., 254 in order and one
``pil_beam``. Beats of a beam may be separated by idle cycles. A beat that breaks
the order of a measured beam aborts it, as the specification describes, and the
abort report below records the beam in progress, the expected ``pil_re``, and
the received ``pil_re`` and ``pil_beam``.

``pil_ready`` is a flop, and the value it takes at an edge is decided one beat
ahead, for the beat after the one that edge may accept. It is low:

* while the core is in reset,
* when the write buffer (8 beats) cannot take the beats it holds, the beats in
  the ingress stages and two more,
* when no slot is free, unless a measured beam is in progress with at least
  two more beats to come.

So ``pil_ready`` can fall while the last two beats of a beam are still
accepted, and no first beat is ever accepted without a slot. When a beam is not
measured (``MONITOR_EN`` = 0 at its first beat, or its configured flag is 0) its
beats are accepted, counted in ``CNT_DROPPED`` and discarded. A slot is freed
when pass two has read its last RE, or at once when its beam is aborted, unless
the aborting beat starts a measured beam, which then takes that slot.


Report stream and interrupt
===========================

A report word is transferred in a cycle where ``rpt_valid`` and ``rpt_ready``
are both high. Once ``rpt_valid`` is high it stays high with ``rpt_data``
unchanged until the transfer, except that a core reset withdraws it. Bits
[63:60] give the type, and types 0 and 5 to 15 are never sent.

.. table:: Measurement report, type 1

   =========  =========================================================
   Bits       Field
   =========  =========================================================
   [63:60]    1
   [59:54]    beam ID
   [53]       kind (0 CSI-RS, 1 SSB)
   [52]       candidate enable from the configuration word
   [51]       ``in_sync``
   [50]       ``out_of_sync``
   [49:44]    BLER table index ``bidx``
   [43:40]    0
   [39:24]    ``SINR_EFF``, signed Q8.8 log2 of the linear SINR
   [23:0]     sequence number, bits [23:0] of ``CNT_MEASURED`` after this beam
   =========  =========================================================

.. table:: Failure report, type 2

   =========  =========================================================
   Bits       Field
   =========  =========================================================
   [63:60]    2
   [59:54]    beam ID
   [53:51]    RS slot index
   [50:24]    0
   [23:0]     sequence number of the measurement that declared the failure
   =========  =========================================================

.. table:: Top-four report, type 3

   =========  =========================================================
   Bits       Field
   =========  =========================================================
   [63:60]    3
   [59:56]    valid bit of member j at bit 56 + j
   [55:32]    beam ID of member j at [37+6j:32+6j]
   [31:16]    ``SINR_EFF`` of member 0
   [15:0]     0
   =========  =========================================================

Member 0 is the best. The members are sorted by ``SINR_EFF`` descending with
ties to the lower beam ID. The fields of an invalid member are 0, here and in
the ``TOP`` registers.

.. table:: Abort report, type 4

   =========  =========================================================
   Bits       Field
   =========  =========================================================
   [63:60]    4
   [59:54]    beam ID of the beam in progress
   [53:46]    expected ``pil_re``
   [45:38]    received ``pil_re``
   [37:32]    received ``pil_beam``
   [31:0]     0
   =========  =========================================================

Every measured beam gives one group of report words: its measurement report,
then a failure report for each RS slot that declared a failure on it, in slot
order, then a top-four report if the list of member beam IDs changed in
membership or order. Groups leave in measurement order. An abort report never
splits a group. Otherwise its place among the groups is free, and abort reports
keep their own order. The report FIFO holds 8 words, and one abort word waits in
a holding register in front of it while the FIFO is full or control is queuing
a beam's group (from taking its measurement to its last word, a rescan
included).

``rpt_irq`` is a flop that equals the OR over i of ``FAIL[i]`` and
``IRQ_MASK[i]``, one cycle after either changes.


AHB-Lite slave
==============

The slave follows the AMBA 3 AHB-Lite Protocol Specification. It takes a
transfer when ``ahb_sel`` and ``ahb_ready`` are high and ``ahb_trans`` is
NONSEQ or SEQ, and it handles one transfer at a time. IDLE and BUSY get a
zero-wait OKAY response and cause nothing. In the data phase ``ahb_readyout``
stays low while the access crosses to the core and back, so the number of wait
states is not fixed and the testbench must not assume one. A table or results
access can also wait for the datapath, as given under conflicts below. After a
fabric reset every access is answered with its own wait states only, because
the core ends an access that the reset withdraws at once.

A transfer gets the two-cycle ERROR response of chapter 5 of that
specification (``ahb_readyout`` low and ``ahb_resp`` high, then both high) when
``ahb_size`` is not 2, when the address is not a multiple of 4, when the address
is not in the register map, when the core is in reset as the fabric side sees
it, or when it arrives while the slave is still leaving its own reset (see
resets at the ports below). An ERROR transfer has no effect. Writes to read-only registers and to
read-only fields are ignored with OKAY. Unused bits read as 0 and ignore writes.
``ahb_rdata`` is valid only in the last cycle of an OKAY read.


Registers
=========

Every register is 32 bits and word access only. The reset value is 0 unless
the table gives another.

.. table:: Register map

   ===================  ================  ======  ============  =============================================
   Address              Name              Access  Reset         Fields
   ===================  ================  ======  ============  =============================================
   0x0000               ``ID``            RO      0x4C42_4644   block identifier, "LBFD" in ASCII
   0x0004               ``CTRL``          RW      0             [0] ``MONITOR_EN``
   0x0008               ``STATUS``        mixed   0             see below
   0x000C               ``IRQ_MASK``      RW      0             [7:0] interrupt enable per RS slot
   0x0010               ``PRESCALE``      RW      0             [15:0] tick period minus 1, in core cycles
   0x0014               ``TIMER_LOAD``    RW      0             [15:0] detection timer reload, in ticks
   0x0018               ``BFI_MAX``       RW      0             [7:0] failure-instance maximum (0 acts as 1)
   0x001C               ``QOUT``          RW      0             [27:0] out-of-sync BLER threshold, Q0.28
   0x0020               ``QIN``           RW      0             [27:0] in-sync BLER threshold, Q0.28
   0x0024               ``EESM_OFFSET``   RW      0             [31:0] log2(beta ln 2), signed Q16.16
   0x0028               ``BLER_BASE``     RW      0             [15:0] BLER table origin in 1/8 octave, signed
   0x002C               ``LANES``         RO      ``LANES``     [2:0] the ``LANES`` parameter (1 as built)
   0x0030               ``CNT_MEASURED``  RO      0             [31:0] beams measured, wraps
   0x0034               ``CNT_DROPPED``   RO      0             [31:0] beats dropped (those of an unmeasured
                                                                beam and each beat that neither starts nor
                                                                continues a beam, not those of a beam that
                                                                is later aborted), wraps
   0x0038               ``CNT_ABORTED``   RO      0             [31:0] beams aborted, wraps
   0x0040 + 4i          ``RS_CFG[i]``     RW      0             [31] enable, [5:0] monitored beam, i = 0..7
   0x0060 + 4i          ``RS_STATE[i]``   RO      0             [7:0] counter, [15] restart pending,
                                                                [31:16] timer, i = 0..7
   0x0080 + 4j          ``TOP[j]``        RO      0             [31] valid, [21:16] beam, [15:0]
                                                                ``SINR_EFF``, j = 0..3, 0 best
   0x1000 + 4i          ``EXP[i]``        RW      undefined     i = 0..255, [31:8] E, [7:0] M
   0x1400 + 4i          ``LOG[i]``        RW      undefined     i = 0..255, [15:0] used, [31:16] stored
   0x1800 + 4i          ``BLER_AL8[i]``   RW      undefined     i = 0..63, [27:0] BLER, Q0.28
   0x1900 + 4i          ``BLER_AL4[i]``   RW      undefined     i = 0..63, [27:0] BLER, Q0.28
   0x2000 + 8w          ``RESULT_LO[w]``  RW      undefined     w = 0..127, results word bits [31:0]
   0x2004 + 8w          ``RESULT_HI[w]``  RW      undefined     results word bits [63:32]
   ===================  ================  ======  ============  =============================================

Every other address gets ERROR, including 0x003C, 0x0090 to 0x0FFF, 0x1A00 to
0x1FFF and 0x2400 to 0xFFFF.

Every register is set to its reset value by a core reset only, and a fabric
reset leaves them all.

.. table:: STATUS fields

   =====  =====================  ======  =====================================================
   Bit    Name                   Access  Meaning
   =====  =====================  ======  =====================================================
   [7:0]  ``FAIL``               W1C     beam failure declared on RS slot i, sticky
   [8]    ``ABORT_REPORT_LOST``  W1C     an abort report was lost, sticky
   [9]    rescan busy            RO      a rescan of the results memory is running
   [10]   monitor enable         RO      echo of ``CTRL.MONITOR_EN``
   =====  =====================  ======  =====================================================

Clearing a ``FAIL`` bit does not touch the slot's counter or timer. A write of
``RS_CFG[i]`` clears counter i, and a write of ``BFI_MAX`` or ``TIMER_LOAD``
clears all eight counters. None of them clears a timer or a ``FAIL`` bit.

Results memory
--------------

The results memory holds two 64-bit words per beam. Software writes a word in
two steps, ``RESULT_LO`` first and then ``RESULT_HI``:

1. A write to any ``RESULT_LO`` address loads one staging register (reset 0).
   It does not touch the memory and sets no flag.
2. A write to ``RESULT_HI[w]`` writes all 64 bits of word w as
   ``{ahb_wdata, staging}``, whichever ``RESULT_LO`` address was written last.

Only the ``RESULT_HI`` write has an effect on the memory and the flags. Writing
word 2b sets the configured flag of beam b and clears its result-written flag,
so a rescan skips the beam until it is measured again. Writing word 2b + 1 sets
the result-written flag. Reads of both halves return the memory and leave the
staging register alone. For example, a write of ``RESULT_LO[10]`` alone leaves
beam 5 unconfigured and word 10 unchanged, and a ``RESULT_HI[10]`` write
without a ``RESULT_LO`` write since the core reset stores 0 in bits [31:0].

.. table:: Configuration word 2b

   =========  =======================================================
   Bits       Field
   =========  =======================================================
   [30:0]     ``c_init``, Gold sequence seed
   [32]       kind, 0 CSI-RS, 1 SSB
   [33]       candidate enable
   others     stored, unused
   =========  =======================================================

.. table:: Result word 2b + 1

   =========  =======================================================
   Bits       Field
   =========  =======================================================
   [15:0]     ``SINR_EFF``
   [21:16]    ``bidx``
   [24]       ``in_sync``
   [25]       ``out_of_sync``
   [26]       candidate, copied from the configuration at measurement
   [31]       valid, 1
   [63:32]    sequence number, ``CNT_MEASURED`` after this beam
   others     0
   =========  =======================================================

Tables
------

``EXP[i]`` stands for (1 + M/256) 2^-E for the subband SINR of bin i.
``LOG[i]`` holds log2(1 + i/256) as unsigned Q0.16 in [15:0]. The BLER entries
are unsigned Q0.28 fractions in [27:0], and [31:28] read as 0. The fill formulas
are in the specification. Table and results contents are undefined after power-up
and after a core reset. The block uses none of them while ``MONITOR_EN`` is 0, so
software writes them first.


Bring-up
--------

After a core reset, software brings the block up in this order:

1. Load ``EXP``, ``LOG``, ``BLER_AL8`` and ``BLER_AL4``.
2. Write ``EESM_OFFSET``, ``BLER_BASE``, ``QOUT``, ``QIN``, ``PRESCALE``,
   ``TIMER_LOAD``, ``BFI_MAX`` and ``IRQ_MASK``.
3. Write the configuration word of every beam to be measured, ``RESULT_LO``
   then ``RESULT_HI`` of word 2b.
4. Write ``RS_CFG`` for the monitored reference signals.
5. Set ``CTRL.MONITOR_EN``.

For example, beam 5 as a candidate CSI-RS with ``c_init`` = 0x1234_5678 is
written as 0x1234_5678 to ``RESULT_LO[10]`` (0x2050) and then 0x0000_0002 to
``RESULT_HI[10]`` (0x2054). From then on beam 5 is measured, and its result
appears in word 11 (0x2058 and 0x205C).


Conflicts
=========

Requests that meet on one address or resource are resolved as follows. Where an
outcome says "either", both results are correct and the testbench must accept
both.

.. table:: Outcomes

   =================================  ===========================================================================
   Requests                           Outcome
   =================================  ===========================================================================
   AHB access to ``EXP``, ``LOG``,    The AHB access waits while the EESM processes a beam, from accepting the
   ``BLER_AL8`` or ``BLER_AL4``       covariance to its last table read, and while a covariance waits for it. A
   against the EESM                   beam sees the tables as they were when its EESM started, so a table
                                      written during a beam's lookups takes effect from a later beam. Between
                                      beams the access is performed at once.
   AHB access to the results memory   Priority is ingress configuration read, then control, then AHB, and the
   against the datapath               AHB access waits. It also waits while a rescan runs. An AHB read returns
                                      the word as it is in the cycle the access is performed.
   AHB write and control write to     The later one wins, and either order is possible. The ``TOP`` registers
   one result word                    follow only control's value until the next rescan reads the word.
   AHB write of configuration word    The beam uses the word as read at its first beat. A write whose AHB
   2b against beam b's first beat     transfer completed before that beat is accepted is seen, otherwise either.
   AHB write of configuration word    The result-written flag ends up as the later of the two left it, and either
   2b against control's write of      order is possible. A measurement whose result is written after the
   word 2b + 1                        configuration counts as one of the beam as now configured.
   Ingress write against estimator    The estimator wins and the write waits in the write buffer. No data is
   read on one bank                   lost and the order is invisible, except that ``pil_ready`` falls when the
                                      buffer is full.
   Estimator read of a slot against   Cannot happen. A slot becomes readable only after its last write has left
   its pending writes                 the write buffer.
   Full report FIFO                   The EESM stalls, then the estimator, then the ingress through
                                      ``pil_ready``. No measurement, failure or top-four word is lost. One abort
                                      word waits in the holding register, a further abort while it waits is
                                      lost and sets ``ABORT_REPORT_LOST``, and ``CNT_ABORTED`` still counts it.
                                      Prescaler ticks and timers continue.
   ``STATUS`` write of 1 against a    Set wins. The bit stays high, and so does ``rpt_irq`` if the slot is
   new failure on the same slot       unmasked. The same holds for ``ABORT_REPORT_LOST`` against a new lost
                                      abort.
   Register write against its use     ``EESM_OFFSET``, ``BLER_BASE``, ``QOUT``, ``QIN``, ``RS_CFG``, ``BFI_MAX``
   by a beam in progress              and ``TIMER_LOAD`` are each used once per beam or tick, so a beam sees the
                                      old or the new value of each, either.
   ``CTRL`` write against a first     ``MONITOR_EN`` is sampled at the first beat only. A write completed
   beat                               before the beat is accepted is seen, otherwise either.
   ``BFI_MAX``, ``TIMER_LOAD`` or     Either order. The update is counted before the clear and then cleared,
   ``RS_CFG[i]`` write against a      or counted after it from 0 (counter 1 unless it declares a failure). A
   measurement's update of counter i  failure that the update declares stands.
   Counter read against an increment  The read returns the value in the cycle it is performed.
   Two RS slots naming one beam       Both are updated, in slot order, and their failure reports follow in
                                      slot order.
   Rescan against the next beam       The next beam's decision waits until the rescan ends.
   Core reset during an AHB           The transfer completes with ERROR, or with OKAY if the acknowledge had
   transfer                           already returned, either. A memory write may or may not have been done,
                                      and memory contents are undefined after the reset in any case.
   Fabric reset during an AHB         The slave returns to idle once it sees the reset, and the transfer is
   transfer                           abandoned. The core may still perform the access, either, and a register
                                      write may take effect. A write whose data phase falls in the cycles before
                                      the slave sees the reset takes whatever ``ahb_wdata`` then holds, because a
                                      master in reset no longer drives its write data. A table or results access
                                      that the reset withdraws ends on the core side at once. Its request to the
                                      datapath is dropped, the bridge takes the next access without waiting for
                                      the datapath, and no later access gets the withdrawn one's data.
   =================================  ===========================================================================


Resets at the ports
===================

While the core is in reset, ``pil_ready``, ``rpt_valid`` and ``rpt_irq`` are 0
and an AHB transfer gets ERROR. ``pil_ready`` rises within 5 ``core_clk``
edges after ``core_rst_n`` rises, counting one edge of synchronizer
uncertainty, and a beat offered in the first cycle with ``pil_ready`` high is
accepted (and dropped, because ``MONITOR_EN`` is 0). An AHB transfer whose
address phase starts at least 6 ``core_clk`` cycles plus 4 ``fab_clk`` cycles
after ``core_rst_n`` rises is performed normally. One that starts earlier gets
ERROR or is performed, either.

The slave sees ``fab_rst_n`` through a synchronizer, so it enters reset up to 4
``fab_clk`` edges after the pin falls and leaves it up to 4 edges after the pin
rises. From the fifth edge after ``fab_rst_n`` falls until it rises,
``ahb_readyout`` is high and ``ahb_resp`` OKAY, as the AMBA 3 AHB-Lite Protocol
Specification requires in chapter 7, unless a transfer is presented to the
slave while the pin is low (first row of the table below). A transfer in
progress when the slave enters reset is abandoned, and the core ends it at
once, as given under conflicts.

A transfer whose address phase is presented after ``fab_rst_n`` rises is either
performed normally or gets the ERROR response, and never OKAY without effect.
The slave samples the pin with each address phase. When the slave is still in
reset, it holds ``ahb_readyout`` low in the data phase until it is out of reset
and then gives the two-cycle ERROR response. Counting ``fab_clk`` edges from the
one before ``fab_rst_n`` rises (edge 0, as an AHB-Lite fabric releases its reset
just after an edge), a transfer whose address phase is sampled at edge n gets:

.. table:: Transfers around the end of a fabric reset

   ==========  ==========================================================================
   Edge n      Outcome
   ==========  ==========================================================================
   0 or less   no effect and OKAY, after at most two wait states, if the slave is already
               in reset (``fab_rst_n`` low)
   1 to 3      ERROR, with ``ahb_readyout`` low until the slave is out of reset
   4           ERROR or performed normally, either (one edge of synchronizer uncertainty)
   5 or later  performed normally
   ==========  ==========================================================================

The transfer presented in the cycle in which ``fab_rst_n`` rises is sampled at
edge 1 and gets ERROR. The other rules of the slave apply as well, so a transfer
in the last row still gets ERROR while the slave sees the core in reset. A master in reset presents no transfer, so in a system in
which the master shares ``fab_rst_n`` the first row does not arise and
``ahb_readyout`` stays high throughout the reset.

The minimum length of each reset is given in the specification. Shorter
pulses are outside the specification.
