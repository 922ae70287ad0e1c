=========================
Lory-BFD specification
=========================

Lory-BFD watches the beams of a handset's mmWave antenna panel and tells the L1
controller when the serving beam has failed and which candidate beams are the
best replacements. Pilot resource elements (REs) of CSI-RS and SSB beams arrive
from the OFDM demodulator, are descrambled and buffered, and one shared estimator
measures each beam's channel and residual interference on both receive chains.
An effective SINR over 16 subbands is mapped to a hypothetical PDCCH block error
rate, which drives beam-failure instance counting for up to eight monitored
reference signals and the ranking of up to 64 candidate beams. Results leave on
a 64-bit report stream with a failure interrupt. Configuration and tables are
loaded over a 32-bit AHB-Lite slave on the fabric clock.

The block is one flat level (``lory_bfd``) in ASAP7, with a core clock of
1.0625 GHz and 15 SRAMs. It owns its clock tree and hold. One instance sits in
each handset modem. Ports, registers, memory words and report words are given
in the interface specification.

The number of estimator lanes is the top parameter ``LANES`` (1 to 4). The
block is implemented and signed off with one lane, the default. The first
synthesis gave 76,577 logic cells at two lanes and 62,808 at one, against an
estimate of 52,000, and one lane still meets the throughput and latency goals,
which both scale with ``LANES`` (First synthesis and the LANES decision).
The other lane counts are kept working in simulation only.

The procedures followed are those of 3GPP TS 38.213, NR Physical layer
procedures for control, section 6 (link recovery procedures), and 3GPP TS 38.321,
NR Medium Access Control protocol specification, section 5.17 (beam failure
detection and recovery procedure). The thresholds Qout,LR and Qin,LR and the
hypothetical PDCCH are those of 3GPP TS 38.133, NR Requirements for support of
radio resource management, section 8.5.


Data flow
=========

.. table:: Units

   ================  ==================================  =========================================================  ===================================
   Unit              Modules                             Function                                                   Memories
   ================  ==================================  =========================================================  ===================================
   ingress           ``lory_ingress``, ``lory_gold``     port register, sequence check, slot allocation,            none
                                                         Gold descrambling, bank writes
   pilot buffer      ``lory_pilot_buffer``               eight banks, write buffer, read arbitration, lane muxes    8 x ``fakeram_256x64``
   estimator         ``lory_estimator``,                 read sequencer, pass one (subband sums),                   2 x ``fakeram_32x46`` (scratch)
                     ``lory_est_lane``,                  pass two (residual covariance), sums of squares,
                     ``lory_square_pair``,               carry-save trees
                     ``lory_csa_tree``
   EESM              ``lory_eesm``,                      subband SINR, log and exp lookup, effective SINR,          2 x ``fakeram7_256x32`` (EXP, LOG),
                     ``lory_product_sum``,               BLER lookup, product sums, leading-one tree                2 x ``fakeram7_64x28`` (AL8, AL4)
                     ``lory_log2``
   control           ``lory_ctrl``                       failure-instance counters, timers, ranking, results        ``fakeram7_128x64`` (results)
   report            ``lory_report``                     report FIFO, report stream, interrupt                      none
   register bridge   ``lory_ahb_slave``, ``lory_regs``   AHB-Lite protocol, crossing, registers, memory access      none
   front end         ``lory_front``                      ingress, pilot buffer and estimator together               as above
   wrappers          ``lory_clock_gate``,                clock gate, two-flop synchronizer, one wrapper per         as above
                     ``lory_sync``, ``lory_sram_*``      SRAM shape
   ================  ==================================  =========================================================  ===================================

A beam is 256 REs sent as 128 beats of two REs each, with ``pil_re`` = 0, 2, ...,
254 in order and one ``pil_beam`` value. The ingress descrambles the REs and
writes them to a free slot of the pilot buffer. The estimator reads each beam
twice. Pass one sums each subband's 16 REs into a channel estimate per chain,
and pass two accumulates the 2x2 covariance of what is left of every RE after
that estimate. The EESM combines the 16 subband estimates with the covariance into
one effective SINR per beam, and control turns that into a result word, failure
counts and the top-four candidate list. Every measured beam gives a measurement
report.

Nothing is measured until software has loaded the tables and set
``MONITOR_EN``, which resets to 0. Each beam also has a configured flag, set when
software writes the beam's configuration word and cleared only by a core reset.
A beam whose first beat arrives while ``MONITOR_EN`` is 0, or whose configured
flag is 0, is accepted at the port and dropped, and each of its beats is counted
in ``CNT_DROPPED``. So no unwritten memory word is ever used. Both conditions are
sampled at the first beat only.


Ingress and descrambling
========================

Each RE is 64 bits: chain 0 I, chain 0 Q, chain 1 I and chain 1 Q, 16 bits each,
signed. ``pil_data[63:0]`` holds RE ``pil_re`` and ``pil_data[127:64]`` holds RE
``pil_re`` + 1.

The ingress tracks the beam in progress. A beat with ``pil_re`` = 0 starts a
beam. A later beat continues it only if its ``pil_re`` is the next even value and
its ``pil_beam`` is unchanged. Any other beat aborts a measured beam in progress
(``CNT_ABORTED`` counts it and an abort report is queued) and is then taken as a
new beat. As a new beat it starts a beam if its ``pil_re`` is 0 and is dropped
otherwise. When the beat starts a measured beam, it takes over the aborted
beam's slot, and otherwise that slot is freed at once. An odd ``pil_re`` is always out of order. A dropped
beam is not sequence-checked, so it never causes an abort. A beat that does not
continue it is taken as a new beat in the same way.

At a beam's first beat the ingress reads the beam's configuration word from the
results memory (``c_init``, pilot kind, candidate enable). The read returns two
cycles later and is never refused, because the ingress has the highest priority
at that memory. The 31-bit ``c_init`` is computed by software from the slot,
symbol and scrambling ID as 3GPP TS 38.211, NR Physical channels and modulation,
gives it in section 7.4.1.5.2 for CSI-RS and section 7.4.1.4.1 for the PBCH
DM-RS of an SSB. Both kinds are descrambled alike, and the kind is only carried
to the report.

The Gold sequence is that of 3GPP TS 38.211, section 5.2.1::

    x1(n+31) = x1(n+3) ^ x1(n)                      x1(0) = 1, x1(1..30) = 0
    x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)  x2(i) = bit i of c_init
    c(n)     = x1(n+1600) ^ x2(n+1600)

The 1600-step offset is applied at once. The x1 state after 1600 steps is a
constant, and the x2 state is a fixed GF(2) matrix times ``c_init``, so the
jump is one level of XOR trees. After that each register advances four steps a
beat. RE r (0 to 255) uses a = c(2r) and b = c(2r+1), and both chains use the
same bits. With the received value y = I + jQ, the descrambled value d is:

.. table:: Descrambling

   ============  ==============
   a b           d
   ============  ==============
   0 0           ( I,  Q)
   0 1           (-Q,  I)
   1 0           ( Q, -I)
   1 1           (-I, -Q)
   ============  ==============

This is y times the conjugate of the QPSK symbol of 3GPP TS 38.211, section
5.1.3, rotated by a fixed 45 degrees. It needs no multiplier, and a common
phase does not change the SINR. Negation
saturates, so -(-32768) gives 32767. The banks hold descrambled REs.

The ingress is a pipeline of fixed depth. Every beat waits the same number of
cycles for the configuration read and the Gold jump of its beam, so no beat is
ever held for them and a beat can be accepted in every cycle.

``pil_ready`` is a flop on an ungated branch, and the interface specification
gives when it is low. The value set in one cycle governs the beat after the
next, so the flag looks one beat ahead. It counts the beats already in the
ingress stages against the free write-buffer entries, and it treats a beam in
progress with fewer than two beats left as if it had no slot. A first beat that
finds no free slot all the same drops its beam, which is counted in
``CNT_DROPPED``, but this rule keeps that case from arising.

The pilot port data register sits behind a leaf clock gate enabled by
``pil_valid`` itself, so the first beat after an idle period is captured on the
same edge that accepts it while the rest of the ingress wakes from the
registered valid.


Pilot buffer
============

The pilot buffer has eight single-port banks of 256 x 64 bits, one RE a word.
It holds eight slots of one beam each (8 x 256 REs = 2048 words, exactly the
eight banks).

At ``LANES`` of 1 or 2, slot s uses bank pair p = s mod 4 (banks 2p and 2p + 1)
and word half h = s div 4. RE r goes to bank 2p + (r mod 2), word
128h + r div 2.

At ``LANES`` of 3 or 4, slot s uses the bank group q = s mod 2 (banks 4q to
4q + 3) and word quarter s div 2. RE r goes to bank 4q + (r mod 4), word
64 (s div 2) + r div 4.

.. table:: Mapping examples for RE 37

   =========  ====  =======================  ===========
   ``LANES``  slot  bank                     word
   =========  ====  =======================  ===========
   1 or 2     5     2 x 1 + 1 = 3            128 + 18 = 146
   1 or 2     2     2 x 2 + 1 = 5            0 + 18 = 18
   4          5     4 x 1 + 1 = 5            64 x 2 + 9 = 137
   3          2     4 x 0 + 1 = 1            64 x 1 + 9 = 73
   =========  ====  =======================  ===========

A beat always writes two different banks, and any ``LANES`` consecutive REs of
a beam lie in different banks, so a lane never waits for another lane.

The banks are single-ported, so an estimator read and an ingress write cannot
share a bank in one cycle. The estimator always wins. Ingress writes go through
a write buffer of 8 beats that absorbs these conflicts and drains two beats
(four REs in four banks) a cycle when it has fallen behind. The allocator picks a
free slot away from the banks the estimator is reading and away from the queued
beam it will read next, so consecutive beams alternate bank pairs or groups and
conflicts are rare. When no beam is being read, it keeps away from the first two
queued beams instead. A slot becomes readable only when its last bank write has
left the write buffer. It is freed when pass two has read its last RE.


Estimator
=========

The estimator takes beams in arrival order. Its read sequencer issues one
continuous stream of ``LANES`` RE reads a cycle across pass and beam boundaries,
with each lane tagged by slot, pass and subband. At three lanes the passes
therefore pack, and no lane idles at a boundary. Each bank's read data is
registered beside the bank before the lane multiplexer, because a lane's banks
are spread across the pilot-buffer region.

When the estimator is idle at a beam's first beat, pass one runs cut-through on
the descrambled ingress stream, two REs a cycle whatever ``LANES`` is, while the
same beats are written to the banks. Otherwise pass one reads the beam from the
banks. Pass two always reads the banks.

A measured first beat counts as estimator work from the cycle after it is
accepted, while it passes the ingress stages, even if an out-of-order beat
aborts its beam meanwhile. So a beam whose first beat comes two to four cycles
after such a first beat does not run cut-through. A first beat that aborts a
measured beam and takes over its slot keeps that beam's choice.

The arithmetic is exact, without rounding. Subband k (0 to 15) holds REs 16k to
16k + 15, and c is the chain::

    H[c][k]  = sum of d[c][r] over the 16 REs of subband k     (I and Q, 20 bits signed)
    e[c][r]  = 16 d[c][r] - H[c][k(r)]                        (21 bits signed)
    R00  = sum over 256 REs of e0I^2 + e0Q^2                  (50 bits unsigned)
    R11  = sum over 256 REs of e1I^2 + e1Q^2                  (50 bits unsigned)
    RE01 = sum over 256 REs of e0I e1I + e0Q e1Q              (51 bits signed)
    IM01 = sum over 256 REs of e0Q e1I - e0I e1Q              (51 bits signed)

Scaling the residual by 16 removes the divide of the mean. RE01 + j IM01 is the
sum of e0 times the conjugate of e1. These sums are the definition, and the
reference model computes them this way.

The RTL never forms e. Over one subband, because H is the sum of d::

    sum of (16 d - H)(16 d' - H')  =  256 sum of d d'  -  16 H H'

exactly, for any two components d and d' with their subband sums H and H'. So
a pass-two lane works on the descrambled samples alone and the subband terms
are subtracted once per beam. With the two chains of one RE written as
d0 = a + jb and d1 = c + jd, each lane forms four sums of squares, from which
the cross terms follow::

    P0 = |d0|^2    P1 = |d1|^2    PS = |d0 + d1|^2    PT = |d0 - j d1|^2
    2 (ac + bd) = PS - P0 - P1          (twice the RE01 term)
    2 (bc - ad) = P0 + P1 - PT          (twice the IM01 term)

A square costs about half of a product. In the same way pass one forms the four
squares of the subband sums H0 and H1 of every subband in the four cycles after
its sum, and adds them up for the beam. The four accumulators take the lane
terms (scaled by 256) of every lane in one cycle, and the beam's subband terms
(scaled by 16) enter once, half way through pass two. The accumulators are kept
in carry-save form, so an update is a few full-adder levels, and the carry is
resolved as the sums move to the holding register one cycle after the last
update. The results are bit
for bit the sums defined above, which the testbench checks on every beam.

H goes to one of two 32 x 46 scratch memories, word 2k + c, with H I
sign-extended to 23 bits in bits [22:0] and H Q in bits [45:23]. A beam takes
its scratch memory when its pass one starts, which for a cut-through beam is
its first beat. The two memories are taken alternately, starting with scratch 0
after reset, and never by beam ID. A cut-through beam that is aborted gives its
memory back and the next beam takes the same one, so the alternation counts
only beams that complete pass one. The memory that a beam would take must be
free, that is, not read by the EESM (from the covariance hand-off to its last
scratch read) and not holding the estimates of a beam whose covariance waits in
the holding register. Otherwise pass one waits, and a beam whose first beat
arrives meanwhile is not cut-through. So the estimator never writes a scratch
memory that the EESM is still reading or that holds the estimates of a beam
still waiting for the EESM.

For example, beam A's covariance waits in the holding register with its
estimates in scratch 0 while the EESM is stopped at the decision of the beam
before. Beam B starts cut-through in scratch 1 and is aborted. The next beam C
takes scratch 1 again, whether the aborting beat starts it or it comes later,
and A is measured from its own estimates. At the end of pass two the four sums move to a
holding register, so the EESM works on beam n while pass one of beam n + 1 runs.


Effective SINR
==============

The EESM computes, for each subband, the MMSE-IRC SINR h^H R^-1 h with the
per-RE channel h = H/16 and the per-RE covariance R = R_sum / 2^16. Writing R^-1
as adj(R)/det(R), and normalizing H to 16 bits and R_sum to 15 bits by the
shifts sH and sR, gives SINR_k = 2^(2 sH - sR + 8) N_k / D, which the EESM
handles entirely in log2 form. Both diagonal terms are loaded with one unit of
their last normalized bit before the adjugate and the determinant are formed. ``>>>`` is an arithmetic shift
(floor), ``bitlen(x)`` is the position of the leading one plus one, and LOG[i]
is bits [15:0] of LOG table word i (unsigned Q0.16). The log2 of an integer
x >= 1 in Q.16 is::

    n    = bitlen(x) - 1
    f    = (n >= 8) ? (x >> (n - 8)) & 255 : (x << (8 - n)) & 255
    L(x) = (n << 16) + LOG[f]

Once per beam::

    m    = max(R00, R11);   sR = max(0, bitlen(m) - 15)      (sR = 0 for m = 0)
    r00  = (R00 >> sR) + 1;  r11 = (R11 >> sR) + 1           (diagonal loading, at most 2^15)
    re   = RE01 >>> sR; im = IM01 >>> sR                     (16 bits signed)
    D    = r00 r11 - re^2 - im^2;   D = max(D, 1)
    LD   = L(D)

For each subband k, with h0 = H[0][k] and h1 = H[1][k] from scratch::

    mk   = max(|h0I|, |h0Q|, |h1I|, |h1Q|);  sH = max(0, bitlen(mk) - 15)   (0 for mk = 0)
    a0I, a0Q, a1I, a1Q = components >>> sH                   (16 bits signed)
    P0 = a0I^2 + a0Q^2;  P1 = a1I^2 + a1Q^2
    p  = a0I a1I + a0Q a1Q;  q = a0I a1Q - a0Q a1I
    N  = r11 P0 + r00 P1 - 2 (re p - im q)
    LS = L(N) - LD + ((2 sH - sR + 8) << 16)                 (log2 SINR_k, Q.16, for N >= 1)
    idx_k = clamp((LS >>> 13) + 64, 0, 255)  if N >= 1       (1/8 octave steps)
    idx_k = 0                                if N <= 0
    E_k = EXP[idx_k][31:8];  M_k = EXP[idx_k][7:0]           (entry = (1 + M/256) 2^-E)

After the 16 subbands::

    Emin = min over k of E_k
    t_k  = ((256 + M_k) << 16) >> min(E_k - Emin, 31)        (logical, truncating)
    S    = sum of t_k                                        (at most 29 bits)
    X    = ((Emin + 28) << 16) - L(S);   X = max(X, 1)       (-log2 of the mean, Q.16)
    LE   = L(X) - (16 << 16) + EESM_OFFSET                   (log2 SINR_eff, Q.16)
    SINR_EFF = LE >>> 8, saturated to 16 bits signed        (Q8.8, log2 of the linear SINR)
    bidx = clamp((SINR_EFF >>> 5) - BLER_BASE, 0, 63)
    out_of_sync = BLER_AL8[bidx][27:0] > QOUT
    in_sync     = BLER_AL4[bidx][27:0] < QIN

The loading keeps both N and D away from 0 when a receive chain is silent.
With chain 1 delivering only zeros, h1, R11 and R01 are 0, so r11 = 1, D = r00
and N = P0, and SINR_k = 2^(2 sH - sR + 8) P0 / r00. That is the single-chain
SINR (``|h0|^2 / R00`` per RE) to within the one unit added to r00. Without the
loading both N and D would be 0 and every subband would read the same value
whatever chain 0 receives. Once the larger of R00 and R11 has 15 bits, the unit
is at most 2^-14 of the larger normalized term, which is the size of the
truncation in the shift itself. The diagonal is held to 15 bits so that the
loaded value still fits the 17-bit signed operands of the product-sum units.

N is 0 only when the subband's channel estimate is 0 on both chains, or when
truncation in the shifts leaves it at or below 0. Such a subband has no log,
and it takes the lowest EXP bin. An all-zero beam therefore has idx_k = 0 in
every subband. With tables filled as given below, that is the smallest
``SINR_EFF`` any beam can have.

``SINR_EFF`` is the figure that is reported, stored and ranked. One unit is
1/256 octave, about 0.0118 dB. LE is kept at full precision, so a large
``EESM_OFFSET`` never wraps it, and only ``SINR_EFF`` saturates. Both sync
indications can be 1, or both 0. The tables are used exactly as loaded, and the
RTL does not check them.

The EESM runs one beam at a time on a fixed schedule of 93 cycles, from the
cycle in which it takes the covariance to the cycle in which its measurement is
offered to control. The loading has a step of its own after the normalizing
shift, which the schedule had spare before the first subband. It stops only at the decision, while control has not yet
taken the previous measurement. The 16 subbands enter four cycles apart and
share two product-sum units (radix-4 Booth partial products, two register
stages). ``bitlen`` is found by a binary tree over 64 leaves, so its depth grows
with the log of the width, and every LOG table index is registered one cycle
before its read. The tables are held against AHB access from the hand-off to the
BLER read and while a covariance waits.

Stated range
------------

The specification's range is a subband SINR of -24 dB to +60 dB and a beta of
0.1 to 100. Over it the effective SINR neither underflows nor saturates, so
candidates always rank by SINR and never fall back to the beam-ID tie rule.

The reason is the exponent form. exp(-SINR/beta) is 2^-y with
y = SINR / (beta ln 2), which reaches 10^6 / (0.1 x 0.693) = 1.44 x 10^7 at the
top of the range, that is 14,486,387 octaves for the table entry at 60 dB. The
24-bit E field holds up to 2^24 - 1 = 16,777,215, so every entry in range is
held exactly in the exponent, and no entry's value is 0. The sum is then taken
relative to the weakest subband. Its term is shifted by 0 and contributes at
least 256 << 16 = 2^24, so S >= 2^24 and L(S) is always defined, and
S < 16 x 512 x 2^16 = 2^29. X then lies between 1 and about (2^24 + 28) x 2^16,
within the 40 bits that L handles. LE lies between -16 + log2(0.1 ln 2) = -19.9
octaves and log2(10^6) = 19.9 octaves, far inside the +-128 octaves of Q8.8.

A fixed-point table would fail here. With beta 1.6 and 32-bit fixed-point
entries, exp(-SINR/beta) rounds to 0 above about 15.6 dB, so a beam at 17 dB and a beam
at 28 dB would both sum to 0 and rank by beam ID. In the exponent form they give
17.1 dB and 28.0 dB.

Software fills the tables as follows. EXP entry i stands for the subband SINR
s_i = 2^((i - 64)/8 + 1/16), the middle of its 1/8-octave bin. With
y = s_i / (beta ln 2), E = ceil(y) and M = round(256 (2^(E - y) - 1)), where
M = 256 becomes M = 0 with E - 1, and E saturates at 2^24 - 1 for entries above
the range. LOG[i] = round(2^16 log2(1 + i/256)). ``EESM_OFFSET`` =
round(2^16 log2(beta ln 2)). BLER entry i holds the block error rate at
log2 SINR = (i + ``BLER_BASE``)/8 + 1/16 as an unsigned Q0.28 fraction, so
``QOUT`` = 0.10 x 2^28 and ``QIN`` = 0.02 x 2^28 give the customary 10% and 2%
thresholds.

With these tables we compared the bit-exact result against the ideal EESM,
-beta ln(mean of exp(-SINR_k/beta)), over the full beta range and random subband
profiles. Where every subband's SINR is at least beta/16, the error stays under
0.25 dB, set by the 1/8-octave step of the EXP index. Below that the 8-bit
mantissa cannot resolve exp(-SINR/beta) close to 1, so the result loses accuracy,
but it stays monotonic in the SINR and never underflows.


Failure detection and ranking
=============================

Control handles one measured beam at a time, in this order:

1. ``CNT_MEASURED`` increments, and the beam's result word is written.
2. The measurement report is queued.
3. Each RS slot i (0 to 7, in index order) that is enabled and names this beam
   is updated. On ``out_of_sync`` its counter increments and its timer is marked
   for restart at the next tick. A counter that reaches max(``BFI_MAX``, 1)
   declares a beam failure: ``FAIL[i]`` is set (sticky), the counter returns to
   0, and a failure report is queued. Several slots may name the same beam.
4. A candidate beam (configuration bit 33), or a member of the top four, is
   ranked, as described below.

The timers follow the beam failure detection timer of 3GPP TS 38.321, section
5.17. The prescaler in ``lory_regs`` counts from 0 to ``PRESCALE`` on the
ungated core clock and gives a one-cycle tick when the count reaches
``PRESCALE`` (or is above it after a write), then starts again at 0. On a tick,
each RS whose restart is pending loads ``TIMER_LOAD`` into its timer. Otherwise a
nonzero timer decrements, and a timer that reaches 0 clears its counter. A timer
at 0 does nothing, so ``TIMER_LOAD`` = 0 disables expiry. The timers sit behind a
leaf clock gate that opens only on ticks, restarts and reset.

A write of ``BFI_MAX`` or ``TIMER_LOAD`` clears all eight failure-instance
counters, and a write of ``RS_CFG[i]`` clears counter i, as 3GPP TS 38.321,
section 5.17, asks when beamFailureInstanceMaxCount, beamFailureDetectionTimer
or a reference signal is reconfigured. Timers, pending restarts and ``FAIL``
bits stay as they are.

The top four are up to four (beam, ``SINR_EFF``) entries kept in registers,
sorted by ``SINR_EFF`` descending with ties to the lower beam ID. A measured
beam is ranked as follows:

* A candidate that is not a member and is in sync: it is inserted if there are
  fewer than four members or it ranks above the fourth, and a fifth entry drops
  out.
* A candidate member, in sync, with a value at least its old one: the value is
  updated and the list re-sorted.
* A candidate member that is out of the in-sync state or has a lower value: it
  counts as worsened, and the list is rebuilt by a rescan of the 64 result
  words, after the new word is written. The rescan takes every beam whose
  result-written flag is set and whose valid, in-sync and candidate bits are
  set. ``STATUS`` bit 9 is high while it runs. While it runs, the ``TOP``
  registers keep the list from before it, and the rebuilt list replaces it
  when it ends.
* A member that is no longer a candidate (its configuration word was written
  again with bit 33 clear), whatever its sync state and value: it counts as
  worsened, so the rescan rebuilds the list without it.

If the sorted list of member beam IDs changes, in membership or order, a
top-four report is queued after the beam's failure reports. A change of a
member's value alone gives no report. Beams that are not candidates never
enter the list.

Control keeps 64 result-written flags for the rescan. A flag is set when
control or software writes the beam's result word (word 2b + 1), and it is
cleared by a core reset and by a software write of the beam's configuration
word (word 2b). A rescan therefore never takes a word with power-up contents,
one left from before a core reset (which clears flags but not the memory), or
a result from before the beam was last configured. For example, with beams 0
to 5 configured as candidates and only 0 to 4 measured since, a rescan after
beam 0 worsens ranks beams 1 to 4 and never beam 5, whatever its result word
holds. A reconfigured beam that is in the top four stays there until the next
rescan or its next measurement.


Throughput and latency
======================

In a sustained sweep each beam needs two passes of 256/``LANES`` read cycles,
so the estimator sets the throughput at 512/``LANES`` cycles a beam, 512 at the
one lane that is signed off. The figure holds only if the estimator reads the
banks with no bubble between passes or beams, which the continuous read stream
gives. The port carries at most one beat a cycle, so a beam needs at least 128
cycles there. At four lanes the target is also 128 cycles, so the ingress must
accept a beat in every cycle of the sweep. The fixed-depth ingress, the write
buffer and the alternating bank groups are there for that case.

The bench figure ``beam_cycles`` is the mean interval between measurement
reports over a sweep of at least 32 back-to-back beams, taken from the eighth
report on. The goal is ``beam_cycles`` x ``LANES`` <= 512.

Decision latency is counted in clock edges, from the edge that accepts a beam's
last beat to the edge at which ``rpt_valid`` rises with its measurement report,
with the estimator idle at the beam's first beat and ``rpt_ready`` high. Pass
one has then run cut-through and ends with the last beat, so the latency is:

.. table:: Latency at one lane

   ==========================================================  ==========
   Step                                                        Cycles
   ==========================================================  ==========
   last beat to the first pass-two read and from the last      13
   read to ``cov_valid`` (port register, ingress stages,
   write buffer, bank access stage, bank write, bank and lane
   registers, accumulator, carry resolution into the holding
   register)
   pass-two reads (256/``LANES``)                              256
   EESM, covariance hand-off to ``meas_valid``                 93
   control and report (result word, report FIFO, output        3
   register)
   total                                                       365
   ==========================================================  ==========

Only the pass-two reads scale with ``LANES``, so the latency is
109 + 256/``LANES``, which leaves 3 cycles to the goal of latency minus
256/``LANES`` at most 112. The latency run gives 365 cycles at one lane, and
237 at two lanes against the requirement's 240. At three lanes the pass-two
reads take 86 cycles, not 85.3, which leaves a little over 2 cycles. Without
cut-through, pass one would add 256/``LANES`` cycles, 256 at one lane, which is
why pass one has its own two-RE adders at every lane count.


Clocks and clock gating
=======================

.. table:: Clocks

   ============  =========================  ========================  ==========  =======
   Clock         Period                     Setup / hold uncertainty  Entry       Mode
   ============  =========================  ========================  ==========  =======
   ``core_clk``  941.18 ps (1.0625 GHz)     28 / 8 ps                 south edge  func
   ``fab_clk``   2.5 ns, asynchronous       75 / 8 ps                 north edge  func
   both          10 ns, in phase            28 / 8 ps                 as above    shift
   ============  =========================  ========================  ==========  =======

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and hold at both SS and
FF, in both modes. The only crossing is the register bridge, a four-phase
request and acknowledge through ``lory_sync`` with held, qualified buses, plus
each domain's in-reset flag. No path runs from an AHB input to an AHB output,
because 2.5 ns leaves nothing after two budgets of 1.375 ns.

``fab_clk`` may stop while no AHB transfer is in progress and ``fab_rst_n`` is
high, and the core keeps measuring and reporting meanwhile.

Idle power (no pilots, AHB quiet, timers running) must be at most 15% of full
load, so the core tree is gated next to its root. The root buffer at the south
edge drives six root gates (``lory_clock_gate``), one per branch, placed beside
the clock entry. Each gate's enable is its unit's clock request ORed with
``core_reset``. A request is a function of flops only and is high whenever the
unit must see the next edge, and because gating loses no state, a unit may stop
at any cycle with its request low.

.. table:: Core clock branches

   ==============  ==========================================================  ===========================
   Branch          Contents                                                    Memories on the branch
   ==============  ==========================================================  ===========================
   ungated         reset synchronizers, prescaler, port flags, pilot valid     none
                   flop, ``lory_regs``, leaf gates for pilot data and timers
   ingress         ingress pipeline, Gold generator, slot allocator            none
   banks           write buffer, bank output registers, lane muxes             8 banks
   estimator       read sequencer, lanes, accumulators, holding register       2 scratch
   eesm            EESM datapath                                               EXP, LOG, AL8, AL4
   control         counters, ranking, results port                             results
   report          report FIFO and arbitration                                 none
   ==============  ==========================================================  ===========================

Synthesis adds leaf gates for register enables. Every clock gate has
``scan_en`` on its test enable.

Clock tree targets
------------------

Branch trees built separately do not balance against each other (the estimator
has about 3,000 flops, the ingress a few hundred some 100 um west), so the
register tree is built in one run through all root and leaf gates. The 15 SRAM
clock pins are detached before that run and hung back afterwards with their
advance. An SRAM's arrival counts its internal clock path, which we budget at
45 ps for the ten 256-word memories and 30 ps for the other five until the
memory figures are available.

.. table:: Target arrivals at SS, from ``core_clk`` at the pin

   ===================================================  ================
   Sink                                                 Target
   ===================================================  ================
   core flops and port registers                        290 ps
   pilot and report port registers, spread about mean   25 ps or less
   clock pins of the ten 256-word SRAMs                 245 ps
   clock pins of the other five SRAMs                   260 ps
   every core sink, SRAMs with their internal path      within 80 ps
   insertion, root gates included                       350 ps or less
   ===================================================  ================

The 290 ps target leaves 60 ps to the insertion limit and 40 ps either side of
the mean inside the 80 ps skew window. Sign-off holds each register on a port
path within 5% of the period (47 ps) or 30 ps of its clock's mean arrival. The
pilot and report registers sit at opposite edges, so they hang on leaf branches
balanced to one arrival, with a target spread of 25 ps. The tree is built on M5
and M6 with a non-default rule. Because the SRAMs are clocked early by their
internal budget, hold from an SRAM output to its capture flop is set by our tree,
and the hold repair that follows is limited to under 10% of the standard-cell
area.

Clock tree build
----------------

The clock stage (``flow/cts.tcl``, settings in ``flow/lory_bfd/clock.tcl``)
places the root buffer (``BUFx24``) at the core clock pin with the six root
gates (``ICGx5``) in a row just above it, detaches the 15 SRAM clock pins and
runs the tree builder once through every root and leaf gate. The whole tree
is SLVT, since every level is then faster and the tree is only about 3.5% of
the cells. The builder pads every subtree to its own estimate of the slowest
one, so we take out each balancing delay buffer whose flops then come nearer
the 290 ps target, as measured on placement estimates. Each SRAM clock pin
then gets a buffer of its own beside the pin, hung on the tree net that
brings the pin nearest its target, and the buffer's flavour and size take up
what is left.

Flops more than 25 ps from the flop mean, and port registers more than 10 ps
from their own mean, move to another tree net of their own branch within
30 um where that gains at least 5 ps. A flop that finds a better net only
further away (up to 150 um) gets a ``BUFx4`` of its own beside it, driven from
that net, so that no sink hangs on a long unbuffered wire.

The builder takes ``BUFx24`` as its sink and characterization buffer at every
level, which is far stronger than most of its loads need (ten flops or a single
buffer), and it runs without dummy loads. Once the sinks are on their nets, each
builder buffer, from the deepest level up, takes the smallest size from
``BUFx4`` to ``BUFx24`` whose slowest load edge at SS stays within 40 ps on
placement estimates. Every buffer on the way from the root to a port register
keeps the size the builder gave it, so the port registers keep the balance that
the moves above gave them. A leaf still over 40 ps once sized (at ``BUFx24``
or held), or with a sink more than 50 um from its driver, has its sinks beyond
20 um moved to a second buffer of the same cell beside them, driven from the
same net; where every sink is that far, the driver moves to their centre
(record "Clock stage after run r12"). Sizing moves the SRAM taps by up to
about 25 ps, so they are chosen again on the sized tree. Early subtrees can then be slowed by
flavour: a tree cell whose sinks all arrive more than 70 ps
before the latest goes from SLVT to LVT, nearest the root first, wherever no
sink below it then comes within 3 ps of the latest. The tree cells are kept
out of the timing repair that follows.

Once the tree is built, the scan chains are stitched again in the order of
their clock leaves (see Scan), so that a scan hop rarely needs a hold cell.

In shift mode the tester drives both clock pins in phase, and the fabric tree
arrives well before the core tree, so paths from fabric flops into core flops
are timed there and fail hold on the tree as built. The function mode treats
the clocks as asynchronous and never sees them. A session of the clock stage
therefore times the crossings with ``scan_en`` free (``flow/shift_cross.tcl``):
it delays the fabric tree at its pin with ``BUFx4`` cells as far as the
core-to-fabric crossings keep 25 ps of hold at SS and FF, and gives each
fabric-to-core D pin still under 20 ps its own ``BUFx2`` delay cells. The
remaining shift-mode hold, mostly scan hops of the ungated branches, is then
repaired on the shift constraints (``flow/shift_hold.tcl``). Every shift
session of the flow reads those constraints with ``scan_en`` free
(``flow_scan_free``): held at 1 it is the test enable of every clock gate, and
OpenSTA then passes no edge through the gates, so the gated registers would
drop out of the mean arrival that the port budgets follow (sign-off times
them; record "Release 1.2 candidate, run r13"). No exception is
taken between the clocks, because one would also hide the path from the lockup
latch into the core chain. Each hold repair holds a margin equal to the
optimism of its own estimate, measured on run r11 at FF against the
extraction: 13 ps in the clock stage, 10 ps in the shift view and 13 ps at
global route (record "Hold cells and clock power of run r11"). Paths from a
data input get 25 ps more in all three: the constraints take
``flow_input_hold`` off the minimum input delay of the pilot, report-ready,
AHB and scan inputs when the flow sets it, and sign-off reads it as 0. The global-route
stage repairs slew with a 10% margin.

``fab_clk`` enters at the north edge beside the AHB pins and drives only the
AHB slave, its synchronizers and the fabric reset synchronizer, so its tree is
small and has no gates.


Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each is synchronized in its own domain by a two-flop ``lory_sync`` and then
registered once more into the in-reset flag (``core_reset``, ``fab_reset``). Every
flop uses a synchronous reset on that flag or none at all, and no flop has an
asynchronous reset. In scan mode the synchronizer is bypassed and the flag
follows the pin, so the reset is controllable in test.

A synchronous reset needs clock edges. The in-reset flag is therefore ORed into
the enable of every clock gate (root, leaf and timer tick), so every gated flop
sees edges while the reset lasts, and the port flags are flops on the ungated
branch forced by the flag. Each domain sees the other's reset through a
synchronized copy of the other's in-reset flag.

A core reset alone returns every core register to its reset value and clears
every counter, timer, configured flag, result-written flag and the report FIFO.
``pil_ready``, ``rpt_valid`` and ``rpt_irq`` are 0 while it lasts, so a report
word on offer is withdrawn and a beam in progress is lost without an abort
report. Memory contents are undefined afterwards, so software reloads the tables
and configuration words before it sets ``MONITOR_EN``. The fabric side answers
every AHB transfer with ERROR while it sees the core in reset, and a transfer
outstanding when the core reset begins completes with ERROR unless its
acknowledge has already returned.

A fabric reset alone returns the AHB slave to idle (``ahb_readyout`` high,
``ahb_resp`` OKAY) and abandons a transfer in progress. A transfer whose address
phase arrives after ``fab_rst_n`` has risen but before the slave is out of reset
is recorded by two flops that have no reset, because the reset must not clear
them. The slave holds ``ahb_readyout`` low in its data phase and answers it with
ERROR as soon as it leaves reset. The slave tells such a transfer from one
presented while the pin was still low by the synchronized pin two edges later,
and lets the latter go with OKAY and no effect. The interface specification
gives the outcome at each edge. The core keeps measuring, and its registers
keep their values. An access already passed to the core may still be performed,
and the core drops its acknowledge as soon as it sees the fabric in reset. After
the fabric reset ends, the slave waits for the acknowledge to be low before it
passes on a new request.

Neither reset touches the buses that cross between the domains. The request
payload (address, write flag and write data in ``lory_ahb_slave``) and the
response (read data and error flag in ``lory_regs``) are flops without reset
on the ungated branches, loaded only when their own side takes a new transfer.
A leaf gate that synthesis adds for them opens on that load condition alone,
without the in-reset flag. That never happens while the side is in reset, nor while the other
side can still be sampling the bus, because a new request waits for the
acknowledge to be seen low and a new acknowledge needs a new request. So a
reset of one domain never changes a bus that the other domain is sampling.

Minimum reset lengths
---------------------

Both clocks must run while either reset is low, because each reset is cleared
partly by the other domain's logic. We count a two-flop synchronizer as up to 3
edges of its receiving clock, 2 for the flops and 1 because an asynchronous
change can just miss the first edge. The same lost edge means that a pin held
low for L cycles gives an in-reset flag that is high for at least L - 1 cycles.
Otherwise the synchronizer and the in-reset flop delay the start and the end of
the reset alike and add nothing to its length. Every flop with a reset clears on
the first edge that sees the flag, so no unit needs more than one reset edge.

A core reset must outlast a bridge handshake in flight. The fabric side has to
see the core's in-reset flag and drop its request, and the core has to see the
request low before ``lory_regs`` leaves reset. Otherwise the core would take the
stale request and could perform it with an address and data that no longer
belong together.

.. table:: Core reset, in ``core_clk`` cycles

   ===========================================================  ===========
   Term                                                         Cycles
   ===========================================================  ===========
   pin edge missed by the synchronizer                          1
   clock-gate latch (margin, the flag passes it in the cycle)   1
   core in-reset flag flop for the fabric                       1
   fabric synchronizer of the flag, 3 ``fab_clk`` (7.5 ns)      7.97
   fabric slave drops its request, 1 ``fab_clk`` (2.5 ns)       2.66
   core synchronizer of the request                             3
   minimum, rounded up                                          17 (16.0 ns)
   ===========================================================  ===========

A fabric reset must outlast the core's answer to the withdrawn request.
``lory_regs`` has to see the request low, or the fabric's in-reset flag, and drop
its acknowledge, and the slave's acknowledge synchronizer has to be clear of it
before the slave can raise a new request. Otherwise a late acknowledge of the old
request would complete the first transfer after the reset. A core access that
is still waiting for a table or the results memory ends at once when it is
withdrawn. Its request to the datapath is dropped and it is never acknowledged,
so its length does not count here and the next access does not wait for it.
The datapath answers a request two ``core_clk`` cycles after taking it, sooner
than the bridge can take and decode a later access, so a late answer is never
taken for that access.

.. table:: Fabric reset, in ``fab_clk`` cycles

   ===========================================================  ===========
   Term                                                         Cycles
   ===========================================================  ===========
   pin edge missed by the synchronizer                          1
   slave returns to idle and drops its request                  1
   core synchronizer of the request, 3 ``core_clk`` (2.82 ns)   1.13
   core drops its acknowledge, 1 ``core_clk`` (0.94 ns)         0.38
   fabric synchronizer of the acknowledge                       3
   minimum, rounded up                                          7 (17.5 ns)
   ===========================================================  ===========

The fabric domain has no clock gates. The two fabric cycles that the slave needs
after the reset to take an address phase and raise a request are not credited,
which leaves about two cycles of margin. When both resets are low together, each
clears its own side of the handshake, so each must still meet its own minimum
and neither needs more. They may start and end in any order.


Scan
====

The design is full scan with eight balanced chains with ``scan_in`` and
``scan_out`` on the south edge. They are stitched in placement order after
global placement, one west-to-east stripe a chain, and stitched again once the
clock tree is built: each chain keeps its flops, and its core flops are walked
leaf by leaf from the latest clock leaf to the earliest, nearest flop first
within a leaf, so that no scan hop launches before it captures.
Shift runs at 100 MHz with both clock ports driven in phase by the tester and
timed as one clock. ASAP7's SDFH scan flops have only a QN output, so every
flop inverts and a chain of odd length returns its input inverted.

The few fabric-domain flops head chain 7, followed by a lockup latch before the
first core flop, because the two trees have different insertion delays even on
one tester clock. No chain ends on the first stage of a synchronizer, so the two
stages stay adjacent and no unsynchronized value drives ``scan_out``. In shift
mode (``scan_en`` high) every clock gate is open through its test enable.


Floorplan
=========

The outline is a 2:1 rectangle with its long side west to east, along the data
flow from the pilot port on the west edge to the report port on the east.

.. table:: Macro area

   ======================  =====  ================  ===========
   Macro                   Count  Size (um)         Area (um2)
   ======================  =====  ================  ===========
   ``fakeram_256x64``      8      16.72 x 42.00     5,617.9
   ``fakeram7_256x32``     2      8.36 x 42.00      702.2
   ``fakeram7_64x28``      2      14.63 x 6.00      175.6
   ``fakeram_32x46``       2      6.08 x 11.20      136.2
   ``fakeram7_128x64``     1      16.72 x 21.60     361.2
   total                   15                       6,993.1
   ======================  =====  ================  ===========

The core was sized once, from the synthesized netlist after the scan swap, at
53% starting utilization counted as cells, taps and macros over the core. The
floorplan stage measured 8,661 um2 of standard cells on the one-lane netlist of
the frozen RTL, with the synthesis buffers removed and the scan flops in place.
The taps take 0.55% of the core, so the core needs
(8,661 + 6,993) / (0.53 - 0.0055) = 29,846 um2. At 2:1 the height is
sqrt(29,846 / 2) = 122.2 um, rounded to an even number of 0.27 um rows, which
gives 122.04 um, and the width follows on the 0.054 um site grid as 244.566 um.
With a 2.16 um margin to the die edge the die is 248.886 x 126.360 um, or
31,449 um2. That outline is fixed in the settings (``core_width`` and
``core_height``) from the RTL freeze on, so a change of synthesized area changes
the utilization and not the outline. The planned outline of 228 x 114 um rested
on the estimate of 52,000 cells at 0.13 um2 and is replaced by this one.

Every signal port has a buffer of its own (``BUFx4`` LVT), put in by the
floorplan stage and moved onto its pin by the placement stage before
legalization. The net between a pin and its buffer is held, so that no repair
removes the buffer or puts logic in front of it, and the block's port timing
does not depend on the wire that the top brings to the pin. The scan ports get
their buffers once the chains are stitched. The clock ports are left to the
tree, and ``rpt_data[63]``, which is tied low, and the unread ``ahb_trans[0]``
have none.

The floorplan script (``flow/floorplan.tcl``) draws the outline, places taps
and pins, and sources the block's own placement (``flow/lory_bfd/floorplan.tcl``).
That file keeps the regions of the plan, drawn on a 228 um core, and scales
their x positions by the core width over 228 (1.075 here). Macros are found by
their master and placed in name order. Positions below are in um from the
core's lower-left corner.

.. table:: Macro placement, west to east

   ==========================  ==============================================================
   x (um)                      Contents
   ==========================  ==============================================================
   0 to 21                     no macros, room for the pilot port registers, Gold generator
                               and slot allocator
   21 to 118                   pilot banks in four columns, lane read muxes and bank output
                               registers in the middle band between the rows
   163 to 169                  scratch memories, either side of the core's mid-height
   178 to 207                  EXP and LOG tables flush with the north and south edges,
                               BLER memories beside them
   228 to 245                  results memory in the north-east corner
   ==========================  ==============================================================

Standard cells have no region constraints apart from the channel blockages and
the macro halos, and are left to timing-driven placement. The macros follow the
data flow, so each unit's logic is drawn to the memories it uses.

The banks stand two to a column, bank 2p flush with the north core edge and
bank 2p + 1 with the south edge in column p. Two macros of 42 um leave a middle
band of 122.0 - 2 x 42 = 38 um for the bank output registers and the lane
muxes. Every SRAM has its pins on its west edge on M4, with read data at the
bottom of that edge, and its obstructions cover M1 to M4, so M5 to M7 route over
it. The columns face each other in pairs across a pin channel, MY then R0 in
the north row and R180 then MX in the south row, so that every bank's read-data
pins face the middle band. In R0 or MY the south banks would put those pins
against the core edge, 24 to 42 um from the band.

Each channel takes the pins of two facing macros in a row, 2 x 139 = 278
signals, which leave vertically on M3, M5 and M7 (pitches 0.036, 0.048 and
0.064 um). At half the tracks that is about 32 wires a micron, so 10 um would
do, and the script leaves 12 um. The two channels (x 38 to 50 and x 90 to 102)
carry soft placement blockages beside the banks, so that logic does not crowd
the pin escapes. Columns 1 and 2 stand back to back 6 um apart. The scratch
memories sit east of the estimator with their pins facing it (R0 above the
middle, MX below), the EXP and LOG tables are R0 in the north row and MX in the
south row, and so are the BLER memories (AL8 north, AL4 south). Every macro
keeps a placement halo of 2 um.

Pins are placed by ``place_pins`` on M4 on the west and east edges and on M5 on
the north and south edges, at least two tracks apart, within the regions below.
The north and south spans lie between the east end of the banks and the
tables, where no macro blocks the way in.

The core clock enters where the reach to the farthest sinks is balanced. Those
are the pilot port registers and the ingress at the west edge and the report
registers and results memory at the east edge, so the best entry is the die's
centre, x = 124.4 um. That is exactly the west end of the free span, beside the
south-east bank, so the pin stands 8 um east of it, far enough for the row of
six root gates centred on it (2.4 um apart) to clear the bank's halo. The entry
was at the middle of the span (x = 148.5 um) up to run f2, where the west
sinks were reached over 146 um and the east ones over 100 um, and the latest
sinks were the ingress flops at the west edge.

.. table:: Pin sides

   ======  ===========================================  ==========================================
   Edge    Pins                                         Span
   ======  ===========================================  ==========================================
   west    ``pil_*``                                    whole edge
   east    ``rpt_*``                                    below the results memory
   north   ``ahb_*``, ``fab_clk``, ``fab_rst_n``        x 122 to 174
   south   ``core_clk``, ``core_rst_n``                 4 um about x 132.5, the west end of the span
   south   ``scan_en``, ``scan_mode``, ``scan_in``,     x 122 to 174
           ``scan_out``
   ======  ===========================================  ==========================================


Power grid
==========

Signals use M1 to M7, and M8 and M9 carry only power. The standard cells have
rails on M1 and M2 with straps on M5 and M6 above them, a macro grid on M5 joins
the SRAMs' M4 supply pins, and a mesh on M8 and M9 forms the block's supply pins.

Static drop is at most 2.5% per rail, VDD and VSS each. The macros are modeled
at 1.2 mW for each 256 x 64 bank and 0.4 mW for each smaller memory, 9.6 +
2.8 = 12.4 mW in all, most of it under the pilot-buffer columns. Standard-cell
power comes from the sustained workload's activity. The block is one level, so
the whole 2.5% is its own, measured from its supply pins on the M8 and M9
mesh.


Verification
============

The RTL is frozen at commit ``70446ed``. Any later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit. Release
1.2.1 makes the only change after release 1.2's freeze, three mends:

* Bridge: a table or results access that a fabric reset withdraws ends at once,
  because in release 1.2 it held the bridge, and so the next access, until the
  datapath answered it.
* Ranking: a member that is no longer a candidate counts as worsened, because
  in release 1.2 it stayed in the top four after its own measurement.
* Counters: writes of ``BFI_MAX``, ``TIMER_LOAD`` and ``RS_CFG[i]`` clear
  failure-instance counters, because 3GPP TS 38.321, section 5.17, asks for it.

``rtl/`` keeps release 1.2's sources, and the mended sources are ``rtl/`` with
``mend/rtl.patch`` applied. The mended design is verified by the frozen
testbench and reference model with ``mend/tb.patch`` and ``mend/model.patch``
applied. Its runs ``mend_failure``, ``mend_ranking``, ``mend_reset_fabric`` and
``mend_hazards`` replace the four frozen runs whose expectations the mends
change, and add parts for each defect that fail on release 1.2's RTL.
A check built into that testbench outside sign-off (``make
mend-bridge-check``) holds that every acknowledge the bridge takes answers a
request of the same visit to its table or results state. The candidate-threshold change is kept in
``eco/cand_min`` and is not part of this design.

The reference model implements the arithmetic and control rules above bit for
bit, and ``make cases`` runs its self-check and writes the command files of the
testbench runs into ``tests/cases`` from it, deterministically. The
self-checking testbench drives the ports from the interface specification,
compares every report word and register read with the model, and reports the
bench figures ``beam_cycles``, ``lanes`` and ``latency_cycles``. It instantiates
the block at its default ``LANES``, which is the signed-off value of 1.

Every run checks each report word in order (measurement, failure and top-four
words in one stream, abort words in their own and never inside a beam's group),
each AHB response and read value, that ``rpt_valid`` holds its word until taken,
that ``ahb_readyout`` is low only in the data phase of the slave's own transfer,
and that no port flag is unknown after the first reset. Inputs change 0.1 ns
after the clock edge. Every reset is at its minimum length (17 ``core_clk`` and
7 ``fab_clk`` cycles) except one long core reset in ``reset_core``.

.. table:: Testbench runs

   ================  ========================================================================
   Run               What it does and checks
   ================  ========================================================================
   ``workload``      40 beams back to back with ``pil_valid`` always high, one RS failure
                     with ``rpt_irq``, throughput figure ``beam_cycles``
   ``latency``       single beams from an idle estimator with ``rpt_ready`` high, latency
                     figure ``latency_cycles``
   ``idle``          4,000 cycles with no pilots and no AHB while a timer runs, in which no
                     output may change, for idle power
   ``registers``     reset values, field masks, ERROR cases, IDLE, BUSY and SEQ transfers,
                     wait states of a second slave, table and results access against a
                     running sweep
   ``backpressure``  report stream stalled until ``pil_ready`` has been low for 64 cycles,
                     then random ``rpt_ready``, then a stall long enough to back up the
                     whole pipeline (a result waiting in control, a beam at its decision,
                     a covariance in the holding register and a finished pass two
                     behind). Step 4 sends 22 beams into a stalled stream from an empty
                     pipeline. The last takes the last free slot and pauses between its
                     beats up to the second-to-last one, and every beat must be taken
                     before the stream moves again. Step 5 fills the output register,
                     the FIFO and control's report register with ten one-word groups and
                     holds an abort word in front of the full FIFO, which must still
                     leave once the stream runs.

                     Step 6 stalls the stream with 14 beams, so that beam A waits in the
                     holding register with its estimates in scratch 0 and beam B
                     finishes both passes with scratch 1. On the release the EESM takes
                     A, and beam C, which needs scratch 0, follows after 2, 5, 8 and 11
                     idle cycles. C's pass one must wait for the EESM's last read of A's
                     estimates, and every report must match the model.

                     Step 7 stalls the stream until beam C waits at the head of the
                     queue for the scratch memory of the beam in the holding register,
                     with beam D behind it. Beam E then arrives with seven idle cycles
                     before each beat, so its beats are still arriving while the
                     estimator reads D. E must be placed away from the bank pairs of C
                     and D, and no beat of E may wait for ``pil_ready``
   ``errors``        sequence errors, dropped beams, lost abort reports, counters, the
                     arithmetic limits, and a sweep of interference levels that puts the
                     leading one of max(R00, R11) at every position from 7 to 46. Step 11
                     starts a beam two to four cycles after the first beat of a beam
                     that an out-of-order beat aborted on an idle estimator. It must not
                     run cut-through, so ``CNT_MEASURED`` read 256/``LANES`` + 160
                     cycles after its last beat must not count it yet
   ``failure``       failure counting, timer expiry, exact timer loads, interrupt mask,
                     ``STATUS`` clearing. Step 6 starts a core reset in mid-beam while
                     every timer counts down on a tick in each cycle. Step 7 restarts the
                     timers of all eight slots one tick apart (loads 3 to 17) and reads
                     every slot after each single tick until each has expired, then
                     restarts one with ``TIMER_LOAD`` at 0. Step 8 counts one beam on
                     all eight slots to a ``BFI_MAX`` of 34
   ``ranking``       top-four insertion, re-sorting, rescans, ties and candidates above
                     20 dB
   ``reset_core``    core reset in mid-traffic and in an AHB read, a first-cycle beat and
                     read after it, a 64-cycle reset, resets at ten points along one beam's
                     path (mid-beam, last beats in the ingress, pass two, EESM, decision,
                     report) after which nothing of that beam may leave, and a reset with
                     the report FIFO full
   ``reset_fabric``  fabric reset starting in each of 16 cycles of an AHB write and of a
                     read while beams flow, a transfer presented in the cycle
                     ``fab_rst_n`` rises (ERROR after wait states, no effect), and an access
                     in the first cycle after the slave leaves reset
   ``reset_both``    both resets from a random start state, in scan mode, and in either
                     order of start and end
   ``hazards``       fifteen parts, with both resets between them, each also written to its own
                     command file ``hazards_PART`` so that it can be run alone. Given
                     ``+results_fill=00000001853f0d4a``, every results word powers up as a
                     valid, in-sync candidate result at 40 dB.

                     ``rescan_power_up`` and ``rescan_after_reset``: a rescan with a
                     configured candidate that was never measured, its result word at
                     power-up contents or from before a core reset, must not rank it.
                     ``rescan_reconfigured``: beam 5 is measured into the top four and
                     its configuration word is written again. It must stay in the top
                     four through an insertion, be left out of the next rescan although
                     its old result word would rank, and return when measured again. A
                     ``RESULT_LO`` write alone must not keep another beam out of that
                     rescan.

                     ``fabric_release``: a write in each of the eight cycles after the
                     cycle in which ``fab_rst_n`` rises, with ``ahb_ready`` high from the
                     bus, must take effect with OKAY or get ERROR and have no effect. A
                     read in the same cycles must get ERROR, or OKAY with the right value.

                     ``fabric_reset``: a fabric reset from each of 16 cycles of a register,
                     ``RESULT_HI`` and ``RESULT_LO`` write while beams flow leaves the old or
                     the new value, and every other register and the neighbouring words
                     unchanged. ``core_reset``: a core reset from each of 48 core cycles of
                     a read gives ERROR, or OKAY with the value held before the reset.

                     ``silent_chain``: with one chain at exact zeros, ``SINR_EFF`` must lie
                     within 1 dB (85 units) of the EESM of the live chain's own SINR
                     ``|h|^2 / r``, computed in floating point from H/16 and R/2^16.
                     ``zero_chains``: a beam of zeros on both chains must be out of sync
                     and give the lowest ``SINR_EFF`` of the run. ``weak_chain``: with one
                     unit of noise and no beam on the second chain, ``SINR_EFF`` must lie
                     within 1 dB of the floating-point EESM of h^H R^-1 h.

                     ``scratch_stall`` and ``scratch_idle``: beam A waits for the EESM while
                     beam B starts, is aborted by its second beat and is followed by beam
                     C. In ``scratch_stall`` the report stream is stalled with 1 to 12
                     beams ahead of B, and in ``scratch_idle`` B starts at 14 points
                     between the end of A's pass two and the end of its EESM. Every report
                     must match the model.

                     ``half_config``: a beam with only ``RESULT_LO`` of its configuration
                     word written is dropped, or keeps its old word, until ``RESULT_HI``
                     writes the whole word with the last staged low half.

                     ``write_buffer``: a beam's last beat waits in the write buffer behind
                     a read of its bank pair, and the next beam's first beat is swept
                     across the end of that read in nine steps. Every report must match
                     the model.

                     ``full_scale``: every field of a beat (both REs, both chains, I and
                     Q) receives -32768 and each value one bit away from it, with both
                     scramble codes that negate the field, in subbands whose descrambled
                     values are constant. Negation saturates only at -32768, and an error
                     of one unit in any negated value must show in ``SINR_EFF``.

                     ``buffer_entries``: the ``write_buffer`` case with the next beam's
                     first beat at write-buffer entries 7, 4 and 2 and in bank pairs 0, 1
                     and 0, as the second of two beats that leave together. Its word last
                     held another beam's REs, so every report must match the model.
   ================  ========================================================================

All twelve runs pass at one lane, with ``beam_cycles`` 512 in the workload run
and ``latency_cycles`` 365 in the latency run.

Write buffer at one lane
------------------------

At one or two lanes every beat of a slot goes to the same bank pair, so the
write buffer can drain two beats in one cycle only at a beam boundary. The last
beat of one beam must still be held when the next beam's first beat arrives,
and the read that holds it must end while both are waiting. No other run does
this. Their conflicts begin at a beam's first beat, when the allocator has no
free slot away from the beam being read, and the buffer is empty again long
before that beam ends.

Part ``write_buffer`` of the ``hazards`` run builds the case. Slots 0 and 4
share pair 0. Beams 0 to 4 take slots 0, 1, 2, 3 and 0, beam 5 takes slot 4,
and beam 5's last beat is held back until the estimator reads beam 4, so it
waits in the buffer. The first beat of beam 6 follows after 358 to 366 idle
cycles. At one lane the first six steps find two to seven beats held when the
read ends, and two of them leave together. After 364 idle cycles beam 5's last
beat is the only one held, and it leaves with beam 6's first beat as that beat
arrives, which is the case that the last term of ``d_enqueue`` covers. The
last two steps find the buffer empty. These counts were read in a simulation
with a probe on the buffer, which the repository does not keep. Sign-off's
bench, coverage and mutants checks at ``dc96d54`` pass, with the pop of two held
beats covered and 98.5% of lines and 98.4% of branches in all.

The mutant that holds that term at 1 is reached by this part and still
survives. The arriving beat is then written and also kept in the buffer, and
the copy writes the same data to the same word a cycle later. The buffer holds
one beat more than it should until the stream pauses. By the RTL, that delays
later writes and retires by a cycle and, if the buffer fills again before the
pause, lowers ``pil_ready`` a cycle earlier. The buffer's occupancy count
differs while the copy is held, so this is not a mutant that changes no
register. No report word or software-visible register changes, and the
testbench checks the order and contents of what leaves the block, not its
cycle timing, so the mutant stays a survivor of the default draw.

Part ``buffer_entries`` holds back beam P's last n beats instead of one, for n
= 7, 4 and 2. Each case moves a multiple of eight beats through the buffer, so
the next beam's first beat waits at entry n and leaves as the second beat with
P's last one. With eight beams ahead of P, the beam being read and P use pair 1
and the next beam takes slot 0. With five they use pair 0 and it takes slot 1,
as in ``write_buffer``. The entries were read in a simulation with a probe on
the buffer, which the repository does not keep. With only those two slots
taken, the allocator never gives the next beam a slot in pair 2 or 3, so
neither part makes a beam's first beat leave second in those pairs.

At one or two lanes a beam's last beat never leaves as the second of two, so
that retire stays uncovered. The second beat lies in another pair than the
first, so it belongs to another slot and is the first beat written for its
beam, and a last beat is never a beam's first. At three and four lanes the
beats of one slot alternate between two pairs, so a last beat can leave second
behind its beam's second-to-last beat.

Timers one tick at a time
-------------------------

The prescaler ticks when its count reaches ``PRESCALE`` or is above it after a
write, so the ``failure`` run makes single ticks with two writes. With
``PRESCALE`` at 0xFFFF and the count past 255, a write of 255 ticks in the next
cycle and restarts the count, and a write of 0xFFFF right after it keeps the
next tick 65,536 cycles away. The testbench waits 300 cycles before each pair,
so each pair gives exactly one tick, and the model steps its timers once for
it. Every ``RS_STATE`` read after such a tick is compared in full.

Slot k names its own beam and is restarted just before tick k + 1 with a load
of 2k + 3, so the running timers hold different counts at every tick and expire
at ticks 4, 7, ..., 25. All eight slots are read after each tick, so a wrong
load, a decrement taken from another slot's timer or an expiry one tick early
shows in the next read.

Surviving mutants
-----------------

Sign-off's mutant check draws its mutants from the RTL's text, and ``--seed``
gives other draws. Besides the default draw we keep four seeded draws (11, 23,
5 and 37) as a review of the testbench. The record "Mutant draws" in ``runs/``
lists every survivor of each draw before and after the tests that were added
for them. Ten survivors remain over the five draws. The write-buffer mutant of
the default draw is described above. The other nine are below, and for each
we read the RTL and found that its change never reaches a port value, a report
word or a register read. The invariants behind the estimator, EESM and gate
arguments were also checked with probes in simulations of all twelve runs,
which the repository does not keep.

Only one of them changes no register at all. The read sequencer sets
``pass_two_pending`` only when a bank pass one ends while the previous
covariance is still accumulating, and that never happens. A bank pass one can
start only on a free scratch memory, and the beam whose pass two came just
before it holds the other one, so the holding register is then empty or
already holds that beam. The covariance therefore moves into the holding
register about nine cycles after its last read, long before any pass one ends
(256/``LANES`` cycles). So ``pass_two_pending`` is 0 from the first reset on,
and leaving it out of ``beam_held`` (seed 23) changes nothing.

The other eight change a register for a while, but never one that is used
while it differs:

* The core reset removed from the decrement enable of one timer (seed 11). A
  tick in the first cycle of a core reset then makes that timer take its count
  minus one instead of 0. ``tick`` is cleared by the same reset, so the next
  edge, still in reset, clears the timer, and an ``RS_STATE`` read gets ERROR
  in between. Step 6 of ``failure`` reaches exactly this case.
* The FIFO ready lost at control's report register (seed 23). Control then
  loads a word only into an empty register, so back-to-back words of a group,
  and a measurement right behind a group, come one cycle later. The words,
  their order and the group boundaries are unchanged, an abort word may enter
  between two groups a cycle earlier, and no rule above fixes those cycles.
* The control clock request held high (seed 5). The control branch clock then
  runs in idle cycles. Every register there with a load condition keeps its
  value, and the ranking registers without one (the compares, the new list,
  ``worsened``, ``top_changed``) settle to values that are rewritten from the
  next measurement in its WRITE and FAIL_REPORT cycles before RANK reads them.
  Only the idle power shows it.
* ``queue_head`` of the estimator not cleared by a core reset (seed 11). The
  beam queue is addressed only relative to ``queue_head``, and ``queue_count``
  is still cleared, so after the reset the same beams are pushed and popped at
  the same offsets. Stale entries reach only fields whose valid is low, and
  through them the lane-select flops of the pilot buffer.
* ``store_pending`` held at 1 after each scratch store (seed 11). The estimator
  keeps writing the last stored word back to the word it came from, and an
  EESM read of that memory still takes priority. After a core reset it may
  first complete a store that the reset cut short, but every beam's pass one
  writes all 32 words of its scratch before the EESM reads any of them.
* ``operand_left[1]`` of the EESM loaded with R00 in every cycle without a
  LOAD, ALIGN, POWER or DIAGONAL slot (seed 23). The register then differs
  before the LOAD step, at step 5, from step 70 on, and while idle. The
  product-sum results that are used come from the issues at step 4 and at
  steps 8 + 4k and 9 + 4k, and at step 5 ``operand_right[1]`` is 0, so that
  product is 0 either way.
* The EESM root gate enabled by ``eesm_clock_request | ~core_reset`` (seed
  23). Outside a reset the EESM only gets more edges, and with its request low
  every EESM flop with a reset already holds its reset value, while the
  product-sum pipeline and ``sc_rd_addr`` already hold what they would load.
  During a core reset the EESM still gets its first reset edge whenever it is
  busy, because its request is then high. What differs during the reset
  settles two edges after it ends and is next used at step 6 of a beam.
* The pilot-bank root gate always open (seed 37). Every flop behind it has its
  own load condition, or reloads the value it holds, while
  ``banks_clock_request`` is low, except the lane-select flops
  (``lane_bank_port``, ``lane_bank_read``, ``lane_bank_held``) and the bank
  macro outputs. Those are used only for a read whose tag is valid, and the
  three edges before such a read are requested in both versions.

Other lane counts
-----------------

Every value of ``LANES`` from 1 to 4 elaborates, but only one lane is
synthesized and signed off. ``make lanes`` runs ``tb/run_lanes.sh 2 3 4``,
which builds the testbench on a copy of the top with another default and runs
the workload and latency runs there (``TESTS`` selects other runs). It is not
part of sign-off or CI.

.. table:: Workload and latency at other lane counts (``make lanes``)

   =========  ===============  ==================  ================================
   ``LANES``  ``beam_cycles``  ``latency_cycles``  latency minus 256/``LANES``
   =========  ===============  ==================  ================================
   2          256              237                 109
   3          170.66           195                 109.7
   4          128              173                 109
   =========  ===============  ==================  ================================

Checks of our own
-----------------

Sign-off (``signoff``) runs the testbench on RTL and netlists and checks
timing, the physical design, DRC, LVS and IR drop. The checks below cover what
it does not. Each netlist check also has a ``-fails`` target that spoils a
netlist in one known way (``tests/cases``) and passes only if the check fails
for that reason, so a check that stops measuring is noticed.

.. table:: Project checks

   ============================  ===============================================  ===============================================
   Make target                   Covers                                           Does not cover
   ============================  ===============================================  ===============================================
   ``check-floorplan``           the flow's settings (53% utilization, 2:1,       timing, congestion, the clock tree, and the
                                 signals on M1 to M7, power on M8 and M9, eight   chains as the clock stage stitches them again;
                                                                                  it reads the placed database
                                 chains) and on the placed database the starting
                                 utilization, outline, pin sides, macro
                                 orientations, halos, supply layers and the
                                 scan chains (all flops chained, balanced,
                                 fabric flops and lockup latch at the head of
                                 chain 7, no chain ending on a synchronizer)
   ``check-floorplan-fails``     the same check on a design spoiled by
                                 ``tests/cases/floorplan_faults.tcl`` must fail
                                 and name every planted fault
   ``check-scan``                shift simulation (Icarus) of every chain of      capture, and the chains as the clock stage
                                 the stitched netlist, a walking one and then     stitches them again, until the final netlist
                                                                                  exists
                                 random bits, with each chain's length and
                                 inversion
   ``check-four-state``          four-state simulation (Icarus) of the netlist    any output other than the five flags and the
                                 from an all-unknown start, both resets at        one register read, and a start in mid-traffic
                                 minimum length: ``pil_ready``, ``rpt_valid``,
                                 ``rpt_irq``, ``ahb_readyout`` and ``ahb_resp``
                                 never unknown on any clock edge, and an ``ID``
                                 read returns its value
   ``check-idle-power``          standard-cell power at TT of the idle run's      the slow and fast corners, and until the clock
                                 window over the workload run's sweep, from the   tree exists the tree's own power; without
                                 netlist's own activity (at least 95% of pins     SPEF the wires are estimated from placement
                                 annotated), limit 15%
   ``checks``                    all three netlist checks and their ``-fails``
                                 targets
   ``lanes``                     the workload and latency runs at two, three and  sign-off of any lane count but one
                                 four lanes
   ``cases``                     the model's self-check and the regeneration of   the model against a standard; it is checked
                                 ``tests/cases``                                  against the arithmetic stated here
   ============================  ===============================================  ===============================================

The netlist checks take ``build/flow/3_place.v`` (``CHECK_NETLIST``) until the
final netlist exists. ``make idle-breakdown`` reads the two dumps that
``check-idle-power`` leaves for the same netlist and splits the idle power by
clock branch, by kind and by Vt flavour. It is a report with no limit of its
own. The clock targets (skew, insertion, port-register spread,
hold-buffer area) and the SLVT share are measured by ``make clock-report``
(``scripts/clock_report.tcl``) on the database after the clock tree, one
corner per session at SS and FF. It also writes the clock arrival at every SRAM
clock pin and root gate. ``make clock-report-fails`` detaches one bank's clock
pin and must fail. ``make hold-census``, ``make hold-margin-study``,
``make cell-kinds`` and ``make workload-dump clock-floor`` are studies with no
limit of their own: hold cells by the pin their chain ends at and by repair
stage, estimated against extracted hold slack at FF, standard cells by kind,
and the clock network power against its floor. Each stops with a failure on a
missing database or dump.

.. table:: Targets

   ========================================  ==================================  ===============================
   Target                                    Limit                               Measured by
   ========================================  ==================================  ===============================
   throughput                                512/``LANES`` cycles a beam         workload run
   decision latency                          240 cycles at two lanes, latency    latency run
                                             minus 256/``LANES`` at most 112
   skew, insertion, port-register spread     80 ps, 350 ps, 25 ps                ``make clock-report``
   hold buffers                              under 10% of standard-cell area     ``make clock-report``
   idle power                                15% of full load                    ``make check-idle-power``
   SLVT share                                35% of cells                        ``make clock-report``
   starting utilization                      53%                                 ``make check-floorplan``
   static IR drop                            2.5% per rail                       ``signoff``
   setup, hold, ports, DRC, LVS              locked limits                       ``signoff``
   ========================================  ==================================  ===============================
