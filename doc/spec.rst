.. ---------------------------------------------------------------
.. spec.rst  TT&R monitor block specification
.. ---------------------------------------------------------------

=======================================
TT&R monitor block specification
=======================================

1. Design
=========

``ttr_monitor`` is the tracking, telemetry and ranging monitor of a
satellite ground-station receiver. It is one flat hard macro in IHP SG13G2,
clocked at 140 MHz (7.14 ns), with about 31,000 standard cells and six SRAM
macros.

The down-converter on the same die delivers at most one complex sample per
core clock cycle. A carrier NCO and complex mixer remove the residual
carrier, and a third-order phase-locked loop, updated once per loop period,
tracks the beacon. The carrier-removed sample, rounded to 12-bit I and Q, is
broadcast to ``TONE_COUNT`` ranging-tone correlators and to the subcarrier
demodulator. The demodulator's 3-bit soft symbols feed a Viterbi decoder for
the CCSDS K=7, rate-1/2 convolutional code, and decoded bytes leave on a
valid/ready stream. Two loggers keep the Doppler and power histories in
ping-pong SRAM banks. The host configures the block and reads its logs over
a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

The ports, registers and address map are given in the TT&R monitor interface
specification. This document gives the function, number formats, timing in
samples, resets, floorplan, power grid, clocks and scan.

2. Number formats
=================

Samples, NCO phases, sine values, products and accumulators are two's
complement. NCO phases are 32-bit words that wrap modulo 2^32. Frequency
words are added to phases as 32-bit words.

Every narrowing of a value rounds half up and then saturates. The operators
used in this document are defined in the following table.

=================  ==============================================================
Operator           Definition
=================  ==============================================================
``rhu(x, s)``      ``floor((x + 2^(s-1)) / 2^s)`` for s >= 1, and x for s = 0
``sat(x, w)``      x clamped to ``[-2^(w-1), 2^(w-1) - 1]``
``narrow(x,s,w)``  ``sat(rhu(x, s), w)``
``sgn(x)``         +1 for x >= 0, and -1 for x < 0
=================  ==============================================================

Accumulators saturate on every addition (``acc = sat(acc + p, w)``), not only
at the end. Products are exact. Phase and frequency sums wrap and are the
only exception to saturation.

3. Function
===========

3.1 Sample timing
-----------------

An accepted sample is one whose strobe ``dc_valid`` was high while the
``FREEZE`` control bit was clear and the core was out of reset. A strobe
counts with ``FREEZE`` as it was in the cycle that its capturing edge ends,
so the strobe captured at the edge at which a ``FREEZE`` write takes effect
follows the old value. Accepted
samples are numbered n = 0, 1, 2, ... from the end of a core reset. All
datapath behaviour is defined per accepted sample, so the cycles between
strobes change no result. Every register of the datapath advances only in a
cycle that carries an accepted sample.

3.2 Sine table
--------------

Every NCO addresses the same 12-bit table with the top ten bits of its
phase, ``p = phase[31:22]``. With quadrant ``q = p[9:8]`` and index
``k = p[7:0]``, and with

``T[k] = floor(2047 * sin(2 * pi * (k + 0.5) / 1024) + 0.5)``, k = 0 ... 255,

the sine is T[k], T[255 - k], -T[k] and -T[255 - k] for q = 0, 1, 2 and 3.
The cosine of p is the sine of ``(p + 256) mod 1024``. T[k] lies in 6 ...
2047, so the values fit 12 bits and the negation is exact.

3.3 NCO
-------

Every NCO follows ``phase(n+1) = phase(n) + F + C(n)`` modulo 2^32, with
``phase(0) = 0``, F the frequency word of its register and C(n) the
correction in force at sample n. The three-input addition completes in one
cycle. ``sin(n)`` and ``cos(n)`` are the table values of ``phase(n)``.

3.4 Carrier mixer
-----------------

With the accepted sample ``x(n) = I + jQ`` (16 bits each) and the carrier NCO
values c = cos(n), s = sin(n):

- ``yi(n) = narrow(I*c + Q*s, 15, 12)``
- ``yq(n) = narrow(Q*c - I*s, 15, 12)``

The pair (yi, yq) is the broadcast sample.

3.5 Loop and dump periods
-------------------------

The loop period is L = ``LOOP_LEN`` samples (32 to 65535) and the dump period
is D = ``DUMP_LOOPS`` loop periods (1 to 255). Both are counted on accepted
samples at pipeline stage 1. Loop update k (k = 1, 2, ...) closes the samples
n in ``[(k-1)L, kL)``. Dump m (m = 1, 2, ...) falls on loop update k = mD and
closes the samples in ``[(m-1)DL, mDL)``. Because the boundaries are counted
at stage 1 and not at the accumulators, a change of pipeline latency shows in
every accumulated value.

3.6 Carrier loop
----------------

For loop update k the carrier PLL forms

- ``IS(k) = sum of yi(n)`` and ``QS(k) = sum of yq(n)``, 32-bit saturating,
- ``e(k) = narrow(QS(k), CARRIER_SHIFT, 16)``,
- ``rate(k) = sat(rate(k-1) + e(k)*CARRIER_K3, 32)``,
- ``freq(k) = sat(freq(k-1) + e(k)*CARRIER_K2 + rate(k), 32)``,
- ``C(k) = sat(freq(k) + e(k)*CARRIER_K1, 32)``,

with ``rate(0) = freq(0) = 0``. The gains are 16-bit signed registers, and
the sums inside each ``sat`` are exact. C(k) is the carrier NCO correction
for every sample ``n >= kL + 16`` until C(k+1) replaces it. Before the first
update the correction is 0. IS(k) is computed for the power log but not used
by the loop.

For each tone j the aided correction is
``CT(j, k) = narrow(C(k) * TONE_AID_j, 24, 32)``, with ``TONE_AID_j`` a
16-bit unsigned ratio, and is the correction of tone NCO j for every sample
``n >= kL + 24`` until CT(j, k+1) replaces it.

Each loop update k writes one Doppler log entry, ``freq(k)`` in its low word
and ``rate(k)`` in its high word.

3.7 Tone correlators
--------------------

Tone correlator j (j = 0 ... TONE_COUNT - 1) runs its own NCO with frequency
word ``TONE_FREQ_j`` and correction CT(j). For dump m it forms

- ``AI(j, m) = sum of yq(n) * cos_j(n)``, 40-bit saturating,
- ``AQ(j, m) = sum of yq(n) * sin_j(n)``, 40-bit saturating,

over the samples of the dump. At the dump both sums move to the correlator's
dump registers and the accumulators restart from the next sample.

The latency from the sample input register to every correlator input
register is 7 samples, the same for every tone and for the demodulator, and
at most 8 as the station's range calibration requires.

3.8 Dump shadow set
-------------------

At dump m every tone's AI and AQ are copied into one shadow set together
with the dump index ``m mod 2^16``, and the ``DUMP_READY`` status bit is set.
A dump is missed instead while the set is held, and in the cycle of a read
of the count word or of the last word, whether or not the set is held and
also while the core sees the fabric in reset. A missed dump is not copied,
does not set ``DUMP_READY``, and increments the missed count (saturating at
65535).

The host reads the count word first and the tone words after it. A read of
the count word holds the set, and a read of the set's last word (tone
``TONE_COUNT - 1``, Q high word) releases it, so a read set never mixes two
dumps. The hold is also released whenever the core domain sees the fabric
in reset, and a count-word read performed then does not hold the set, so a
host restarted in the middle of a read set still receives later dumps.
Section 5.2 gives the edges.

3.9 Carrier and tone power
--------------------------

For each dump the power unit also uses the carrier sums over the dump,
``CI(m) = sum of yi(n)`` and ``CQ(m) = sum of yq(n)``, 40-bit saturating. With
the two 5-bit fields of ``POWER_SHIFT``, PC (carrier) and PT (tone):

- ``Pc(m) = narrow(CI(m), PC, 16)^2 + narrow(CQ(m), PC, 16)^2``,
- ``Pt(j, m) = narrow(AI(j, m), PT, 16)^2 + narrow(AQ(j, m), PT, 16)^2``.

Both are unsigned 32-bit values, exact (at most 2^31). One 16 x 16
multiplier forms all squares in turn. Each dump writes ``TONE_COUNT`` power
log entries in tone order, ``Pc(m)`` in the low word and ``Pt(j, m)`` in the
high word of entry j.

3.10 Subcarrier demodulator
---------------------------

The demodulator takes yq(n). Its subcarrier NCO has frequency word
``SUB_FREQ`` and correction CS(n), and gives sin_s(n) and cos_s(n).

- ``a(n) = narrow(yq(n) * sin_s(n), 11, 12)``
- ``b(n) = narrow(yq(n) * cos_s(n), 11, 12)``

Symbol timing comes from a symbol phase ``ph(n)`` with ``ph(0) = 0`` and
``ph(n+1) = ph(n) + inc(n)`` modulo 2^32, where
``inc(n) = min(max(SYM_FREQ + CY(n), 0), 2^30)`` is computed without
wrapping. Sample n ends a symbol when ``ph(n)[31] = 1`` and
``ph(n+1)[31] = 0``, and is a mid-symbol sample when ``ph(n)[31] = 0`` and
``ph(n+1)[31] = 1``. The limit of 2^30 keeps at least four samples in each
symbol.

Three 24-bit saturating integrators run over the samples:

- SI sums a(n) and SQ sums b(n), and both restart after each symbol's last
  sample. At the end of symbol j they give ``Dsym(j)`` and ``DQ(j)``, which
  include that last sample.
- SM sums a(n) and restarts after each mid-symbol sample, giving ``M``, the
  most recent mid-symbol sum, which includes the mid-symbol sample. M and
  Dsym(0) are 0 until their first dump.

At the end of symbol j (j = 1, 2, ...) the demodulator forms

- the soft symbol ``q(j) = narrow(Dsym(j), SOFT_SHIFT, 3)``, in -4 ... 3,
- the Costas error ``es(j) = narrow(sgn(Dsym(j)) * DQ(j), SUB_SHIFT, 16)``,
- the timing error ``ey(j) = narrow(t(j), SYM_SHIFT, 16)``, where
  ``t(j) = (sgn(Dsym(j)) - sgn(Dsym(j-1))) / 2 * M``,

and updates two second-order loop filters:

- ``fs(j) = sat(fs(j-1) + es(j)*SUB_K2, 32)``, ``CS(j) = sat(fs(j) + es(j)*SUB_K1, 32)``,
- ``fy(j) = sat(fy(j-1) + ey(j)*SYM_K2, 32)``, ``CY(j) = sat(fy(j) + ey(j)*SYM_K1, 32)``.

CS(j) and CY(j) are in force for every sample ``n >= n_end(j) + 12``, where
n_end(j) is the last sample of symbol j, until the next update. Before the
first update both are 0.

3.11 Viterbi decoder
--------------------

The code is the basic convolutional code of the CCSDS recommendation "TM
Synchronization and Channel Coding", section 3: K = 7, rate 1/2, generators
G1 = 1111001 and G2 = 1011011, with the G2 symbol inverted. The soft symbols
are taken in pairs, the first of a pair being the G1 symbol. A positive soft
symbol favours a code bit of 0.

The state of trellis step t is the six most recent input bits,
``s = b(t) b(t-1) ... b(t-5)``, b(t) in bit 5. The two predecessors of state
s are ``p0 = 2 * (s mod 32)`` and ``p1 = p0 + 1``, and the input bit is
``b = s >> 5``. For predecessor p the code symbols are

- ``c1 = b ^ p[5] ^ p[4] ^ p[3] ^ p[0]``,
- ``c2 = not (b ^ p[4] ^ p[3] ^ p[1] ^ p[0])``.

The branch metric of a soft symbol q against a code bit c is ``3 - q`` for
c = 0 and ``q + 4`` for c = 1, and a branch adds the metrics of its two
symbols (0 to 14).

Path metrics are 8-bit and start at 0 for every state. For step t,
``raw(s) = min over p of (PM(t-1, p) + BM(p -> s))``, with ties taken by p0,
``N(t) = min over s of raw(s)``, and ``PM(t, s) = sat(raw(s) - N(t), 9)``
stored unsigned in 8 bits. The decision bit of state s is 0 when p0 was
chosen and 1 for p1. Sixteen add-compare-select units serve the 64 states,
four cycles per step, and each completes in one cycle.

Every 32 steps, after step t with ``t mod 32 = 31`` and ``t >= 95``, a
traceback starts from the state with the smallest PM(t, s), ties to the
lowest state number. Walking from step t down to step t - 95, the bit of
step u is bit 5 of the current state, and the state of step u - 1 is
``((s mod 32) << 1) | d(u, s)``. The bits of steps t - 95 ... t - 64 are
decoded, in time order, and packed into four bytes with the earliest bit in
bit 7 of the first byte. The last 64 steps of a stream are never decoded.

Pair alignment is held by a window test. Over each window of
``SYNC_WINDOW`` steps (0 disables it) the decoder sums N(t), saturating at
16 bits. If the sum at the end of a window exceeds ``SYNC_THRESHOLD``, the
pairing slips by one symbol: the first soft symbol after the pair of the next
step is discarded, ``SLIP_COUNT`` increments and the ``SYMBOL_SLIP`` status
bit is set. The next window starts after the step that closed the last one,
slip or not. Path metrics are kept through a slip.

Decisions are written once per step to both survivor SRAMs at address
``t mod 256`` (states 0 to 31 in ``u_surv0``, 32 to 63 in ``u_surv1``). The
traceback reads port B once per cycle and starts only from a step whose write
completed at an earlier clock edge, so a port B read never meets the port A
write of the same address.

3.12 Output stream
------------------

Decoded bytes enter a 16-byte FIFO and leave on ``dec_data`` with
``dec_valid`` and ``dec_ready``. A byte is transferred in each cycle with both
high. The FIFO holds 15 bytes in storage places, written and read in turn
by two pointers, and the sixteenth in the port register. It is full when
it holds 16 bytes.

A byte that arrives is pushed unless the FIFO is full and no byte moves out
of it at that edge. Such a byte is dropped, ``STREAM_DROP_COUNT``
increments (saturating) and the ``STREAM_OVERFLOW`` status bit is set. A
byte moves out of the full FIFO when it is transferred, and a byte that
arrives in that cycle is stored. The place written and the place read at
that edge are the same, and the port register takes the old byte as the
place takes the new one, so the FIFO stays full.

This is revision 2's rule (section 14). Revision 1, which the derivative
and the speed grade keep, drops and counts every byte that arrives while
the FIFO is full, also in a transfer cycle, although a place frees at that
edge.

3.13 Loggers
------------

The Doppler logger takes one entry per loop update and the power logger
``TONE_COUNT`` entries per dump. A Doppler bank holds 256 entries and a power
bank holds ``floor(256 / TONE_COUNT)`` whole dumps.

A logger writes its current bank until the bank is full. It then marks the
bank full, sets its ``*_FULL`` status bit and continues in the other bank.
An update (or dump) that finds its current bank full is dropped whole, its
drop count increments and its ``*_OVERFLOW`` status bit is set. The host
reads a full bank and releases it by a write to ``LOG_RELEASE``. A release
takes effect at the first update (or dump) after the cycle of the write, and
before that update is written. A release of a bank that is not full in the
cycle of the write has no effect, also when the bank fills in that cycle.

A host read of a log SRAM that meets a logger write in the same cycle waits
one cycle.

3.14 Freeze
-----------

While ``FREEZE`` is set, no sample is accepted (section 3.1) and the whole
datapath holds its state, so the host can read a consistent snapshot. The
Viterbi decoder, the loggers, the stream and the host interface go on.

4. Pipeline
===========

The sample input registers (``dc_i``, ``dc_q``, ``dc_valid``) load in every
cycle. Every later datapath register, up to the soft symbols, advances only
when the internal enable is high. The enable is the registered strobe and
not ``FREEZE``. Every event that leaves the datapath for a unit that runs on
every cycle (soft symbol, loop update, dump, power result) is a one-cycle
pulse, the event flag ANDed with the enable, so a gap between strobes never
repeats it.

The stages from the input register to the correlators are given in the
following table.

=====  ==============================================================
Stage  Content
=====  ==============================================================
0      sample input register, loads every cycle
1      NCO lookup aligned with the sample, loop and dump counters
2      partial products of the complex multiply
3      products
4      complex sums
5      rounded and saturated 12-bit sample
6      broadcast copy, one per destination
7      correlator, demodulator and PLL input registers
=====  ==============================================================

An event that the datapath closes with a sample (a dump, a loop update)
becomes visible a fixed number of accepted samples later, since the
datapath advances only with accepted samples, and it waits for them while
no strobe comes. The following table gives that number for each event,
counted after the last sample that the event closes. The event takes
effect at the ``core_clk`` edge after the capture of the last sample
counted, at any strobe pattern.

===============================================================  =======
Event                                                            Samples
===============================================================  =======
dump m copied into the shadow set, ``DUMP_READY`` set            9
``CARRIER_STATE_F`` and ``CARRIER_STATE_R`` show update k        15
Doppler log entry of update k written                            17
``TONE_CORR_j`` shows CT(j, k)                                   30
===============================================================  =======

``irq`` follows ``STATUS`` one edge later (TT&R monitor interface
specification, section 3).

5. Clocks, resets and modes
===========================

The clocks and resets are given in the following table.

==============  ===========================================  ==========  ==========
Port            Use                                          func        shift
==============  ===========================================  ==========  ==========
``core_clk``    core clock                                   7.14 ns     40 ns
``fab_clk``     fabric clock, asynchronous to the core       20 ns       40 ns
``core_rst_n``  core reset, active low, asynchronous         used        held high
``fab_rst_n``   AHB HRESETn, released synchronously          used        held high
==============  ===========================================  ==========  ==========

``core_rst_n`` is released in the core domain through a two-flop reset
synchronizer. ``fab_rst_n`` is released by the fabric synchronously to
``fab_clk``, as AHB-Lite defines HRESETn, so the fabric side uses it directly
and its release is timed as recovery and removal. Each reset also reaches the
other domain through a reset synchronizer of that domain, which asserts at
once and releases after two edges. The core domain takes the fabric reset
from a ``fab_clk`` register of ``fab_rst_n``, not from the pin, so the pin
keeps its AHB input budget and the core sees a fabric reset from the first
``fab_clk`` edge after it asserts. In the fabric domain the synchronized
core reset passes two more ``fab_clk`` flops before the AHB slave uses it as
a synchronous level. In ``shift`` both clocks come from one tester clock in
phase, ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the
reset synchronizers. ``test_mode`` also stays 1 with ``scan_en`` at 0 between
shifts, and the block then runs on its functional clocks (test mode). The
clears of both domains then follow ``core_rst_n`` directly, so the core
leaves reset as soon as the pin rises. The AHB slave and the bridge request
still take the second stage of the fabric synchronizer, so they see a core
reset as in functional mode. The reset pins and ``scan_en`` then have
budgets against both clocks, which the sign-off mode ``test`` times (TT&R
monitor integration notes, section 8).

5.1 Core reset alone
--------------------

A core reset clears the datapath, the decoder, the stream, the loggers and
the registers. While the core is in reset, samples are ignored and
``dec_valid`` is low. In the fabric domain the reset synchronizer clears the
bridge request, the acknowledge synchronizer and the read-data capture at
once. The AHB slave itself is not reset by it. It takes the synchronizer's
second stage through two further flops, in functional and in test mode, and
completes no access until that level has been sampled. The bridge starts no
request while the synchronizer's second stage is low. Every access answers
ERROR while the fabric side sees the core in reset. The fabric side sees the
core out of reset at the fourth rising edge of ``fab_clk`` after
``core_rst_n`` rises, in both modes. An access whose address phase is
sampled at that edge or later is accepted and completes normally. In the
core, the capture at the third ``core_clk`` edge after ``core_rst_n``
rises is the first that can be accepted, and in test mode the capture at
the first edge.

The outcome of an access that a core reset meets depends on the ``fab_clk``
cycle of the access in which the reset asserts, as the following table
gives. Edge A samples the address phase. An access without a reset has four
settling cycles after the slave has seen the acknowledge, and ends in the
cycle after them with ``HREADYOUT`` high. The outcome is the same in
functional and in test mode, and for a pulse of any width.

=====================================================  ================================
Cycle in which the core reset asserts                  Response
=====================================================  ================================
address phase, or cycle A to A+1                       ERROR
address hand-over (A+1 to A+2)                         ERROR
waiting for the previous acknowledge to fall           ERROR
waiting for the acknowledge                            ERROR
first or second settling cycle                         ERROR
third or fourth settling cycle, or the last cycle      OKAY, read data correct
=====================================================  ================================

The last three cycles complete OKAY because the read data or write
acknowledge has been taken into the fabric domain, so the result no longer
depends on the core. A write that completes OKAY has taken effect, and the
core reset that follows clears the register again. In every case the access
ends, with ``HREADYOUT`` sampled high, at or before the sixth rising edge of
``fab_clk`` after the core reset asserts. A reset that asserts within the
setup window of a ``fab_clk`` edge gives the outcome of the cycle before or
after that edge.

5.2 Fabric reset alone
----------------------

A fabric reset clears the AHB slave and the bridge request. The held
address, write data and write flag of the bridge have no reset, and change
only when a new access is accepted, so a capture already in progress in the
core sees stable values. The request of an access rises at the second
``fab_clk`` edge after the edge that samples its address phase, and the
core's synchronizer samples it at the next ``core_clk`` edge. A write whose
request the core has sampled takes effect, because the capture then follows
from the synchronizer alone. A write whose request has not risen when the
fabric reset asserts has no effect. The datapath keeps running.

The core sees the fabric in reset from the first ``fab_clk`` edge after
``fab_rst_n`` falls until the second ``core_clk`` edge after the first
``fab_clk`` edge after it rises. In test mode the clears take the pin
itself, and the view ends at the second ``core_clk`` edge after the pin
rises. The core half holds its acknowledge low while it sees the fabric in
reset. The dump shadow set takes that view through a two-flop synchronizer,
so that the hold changes only at ``core_clk`` edges: a held set is released
at the third ``core_clk`` edge after the view begins (the fourth, when the
view begins inside the setup window of an edge), and a count-word read
performed at or before the second ``core_clk`` edge after the view ends
does not hold the set. That covers every access whose request the core
sampled before or during the reset, so no read that a fabric reset cuts
leaves the set held, in either mode and for a pulse of any width.
Because ``fab_rst_n`` is released synchronously, the first transfer in the
cycle after it rises is accepted and completes normally.

5.3 Crossings
-------------

The only crossings are the reset synchronizers, the bridge request and
acknowledge (two-flop synchronizers), and the address, write data, write
flag and read data, which the handshake holds stable while they are
sampled.

6. Memories
===========

The SRAMs are given in the following table. Each sits behind a wrapper with
the BIST inputs tied inactive, the bit masks tied to ones and ``A_DLY`` and
``B_DLY`` tied to 1. Every SRAM output is registered next to its pins.

==========================  ====================================  ================  =======================================
Instance                    Macro                                 Size (um)         Use
==========================  ====================================  ================  =======================================
``u_surv0``, ``u_surv1``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.83 x 136.97   survivor bits, states 0-31 and 32-63
``u_dlog0``, ``u_dlog1``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48 x 118.78   Doppler log banks
``u_plog0``, ``u_plog1``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48 x 118.78   power log banks
==========================  ====================================  ================  =======================================

The survivor SRAMs' clock-to-output time is 5.34 ns at the slow corner, and
the address hold reaches 1.38 ns, so the eight SRAM clock pins (port A and
B of each survivor SRAM, port A of each log SRAM) are clocked about 0.9 ns
ahead of the registers. With about 0.3 ns of clock to output from the
flops, a lead of 1.1 ns would need no hold delay at all, and hold repair
covers what the lead leaves, 0.2 to 0.3 ns on the worst pins. The read path needs no lead: at none it keeps
0.47 ns after the derated access, the wire and the register's setup. The
input setup of the SRAMs, at most 0.97 ns on the enables, leaves several
ns at any lead that the tree can give. The pins get the lead from a branch
of their own (section 9), not from a latency target, which the tree
builder met by delaying every register.

7. Floorplan
============

The die is a 1.5:1 rectangle, wider than tall. Its starting utilization is
52%, counted as synthesized standard-cell area plus macro area over the core
area, so the core area is ``(A_cells + A_macros) / 0.52``. The six macros
cover 565,255 um2 (two of 96,267 um2 and four of 93,181 um2). The first
estimate of 580,000 um2 of cells gave a core of 2.20 mm2, about
1,818 x 1,212 um.

The outline is derived from the synthesis of the frozen RTL, which
includes the clock gates. That netlist at ``TONE_COUNT`` = 3 holds
628,544 um2 of cells, so the core needs
(628,544 + 565,255) / 0.52 = 2,295,767 um2. At 1.5:1 that is 1,855.7 x
1,237.1 um, which is rounded up to whole sites (0.48 um) and rows (3.78 um):
3,867 sites and 328 rows, or 1,856.16 x 1,239.84 um (1.497:1, 51.9%). A
ring of 25 sites (12.0 um) and 3 rows (11.34 um) on each side holds the pins
and keeps the core on the grid, so the die is 1,880.16 x 1,262.52 um,
2,373,740 um2. The outline is set in the flow settings and does not follow
the netlist, as a chip floorplan expects. The following table gives it.

=======  ====================================  ===================
Outline  Corners (um)                          Size (um)
=======  ====================================  ===================
Die      (0, 0) to (1880.16, 1262.52)          1,880.16 x 1,262.52
Core     (12.00, 11.34) to (1868.16, 1251.18)  1,856.16 x 1,239.84
=======  ====================================  ===================

The die area is held to at most 2,375,000 um2 by the sign-off limits. A
later netlist must keep the starting utilization within one point of 52%
in this core. The placed-layout check reports it for every run and fails
outside that tolerance.

Release 1.0 used a core of 1,892.64 x 1,262.52 um (die 1,916.64 x
1,285.20 um), derived from the netlist before the clock gates
(675,957 um2 of cells). The gates removed 47,413 um2 of load-enable logic,
which left that core at 50.0%, so the outline was derived again for
release 1.1.

The macros are placed from the data flow. The power-log banks stand side by
side along the north edge with their pins facing south, and the AHB pins and
``fab_clk`` sit in the gap between them, next to the registers and the
bridge. The Doppler-log banks stand side by side along the south edge,
flipped so that their pins face north, with the scan pins in the gap between
them. The two survivor SRAMs stand in the east half of the middle band, one
above the other with their pin edges facing each other, and the Viterbi
decoder fills the channel between them. The sample input and mixer sit at
the west edge, the carrier PLL next to them, the correlators in the centre,
the demodulator between the correlators and the decoder, and the output
stream at the east edge.

Every macro has a keep-out halo of 20 um, wider on the pin edge that faces
logic. Macros snap to the manufacturing grid and to the row and track grid.
In this core the two banks of each log stand 287.2 um apart, which holds
the AHB pins on the north edge and the scan pins on the south edge. The
core height left over by the two logs and the two survivor SRAMs is
728 um, of which the Viterbi channel takes 40% and the logic channels
below the power log and above the Doppler log 30% each.

8. Power grid
=============

Standard-cell rails run on Metal1. Straps run on Metal5 (horizontal) and
TopMetal1 (vertical), and the block's supply pins are the TopMetal1 straps.
Metal5 straps also cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal2 belongs to the chip and carries nothing
of the block. Signals use Metal1 to Metal5.

Straps come in VSS and VDD pairs, 75.6 um apart on TopMetal1 and 60.48 um
on Metal5. Each layer carries as many whole pairs as fit with at least
half a pitch to the core edge, centred in the core, so both nets get the
same count: 24 pairs of 4.0 um straps on TopMetal1 and 20 pairs of 1.8 um
straps on Metal5. Metal5 straps lie midway between two Metal1 rails, so
that they leave every rail's via stack to TopMetal1 free. The grid is
sized for the streaming load of the integration notes, 35.7 mA per rail.

The static IR drop limit is 3% on each rail. The drop is analysed with the
grid fed only where the chip's TopMetal2 straps are expected to cross the
block's TopMetal1 pins. The integration notes state that pitch. Feeding
every TopMetal1 pin would hide the drop.

9. Clock trees
==============

The core tree starts at the ``core_clk`` pin on the west edge, runs a
buffered trunk to the centre of its sinks and fans out in a balanced tree.
The SRAM clock pins are left out of it. A buffer beside the ``core_clk``
pin drives them through a short tree of their own, which reaches them
about 0.9 ns before the mean register at the slow corner (0.89 to
1.02 ns on the eight pins). The tree aims
at 180 ps of slew at the register clock pins at the slow corner, about
130 ps at the typical corner where the limit of 150 ps applies; sharper
edges cost large buffers on the free part of the tree, which runs in
every cycle.
Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) sit behind the
wrapper ``ttr_clock_gate``. Every register group of four or more flops
that shares an enable has a gate of its own, fed from the root clock of
its domain, or from a gate in front of it, and opened by exactly the condition under which the group may
change. The group then carries no load enable. The datapath units are
gated by the internal enable, and their groups that change only at a dump,
a loop update or a symbol by that enable ANDed with the event. The
decoder's metric, decision and result registers are gated by its step
enables, the register file by each register's write or event, the
loggers, stream FIFO and SRAM read-data registers by their write or read,
and the bridge and AHB slave by their capture conditions, the fabric-side
ones on ``fab_clk``. The decoder's held symbol has a gate although it
holds three flops, because it loads in about 4% of the workload's
cycles.

Small flag groups share a gate opened by the union of their load
conditions and keep their own hold conditions. Each logger has one for
its bank and read flags, and the decoder one for its pairing and slip
flags. At ``TONE_COUNT`` = 3 the netlist holds 131 gates.

A gate's enable must be settled before its clock pin rises, and that pin
sits earlier in the tree than the flops, so every enable is taken from
registers through a few gates. Where a compare was too deep, the group
steps one enabled edge later from registered flags. The carrier loop
index is such a group, and it is exact because the loop length register
stores no value below 32 (section 3).

Two registers follow operands that change only at enabled edges or at a
host write, and load only at the first enabled edge after one of them
changed: the tone-aid product of the carrier loop, flagged by a change of
its ratio byte or a load of the loop correction, and the symbol increment
of the demodulator, flagged by a write of ``SYM_FREQ`` or a load of the
symbol loop's correction. Both keep the value that a load at every
enabled edge would give. The shifted loop sum of the carrier phase
detector is read only by the error load, so it loads only from the last
sample of a loop period. The argument for each is given in the TT&R
monitor clock gating changes.

Groups that stay on the free clock are the sample input registers, which
load in every core cycle, the strobe copies that form the enable,
the synchronizers and reset synchronizers, and control registers of fewer
than four flops. The freeze copies are gated by a difference between any
copy and the freeze bit. The project's clock gating report lists, per
unit, the flops behind a gate and those on the free clock with the reason
for each, and fails on a free register without one. The fanout limit of 8
binds the tree. The insertion delay
from each clock pin to every sink, SRAM clock pins included, is at most
2.7 ns at the slow corner, so that it matches the down-converter's and the
fabric's trees. The project's own script measures it at every sink. The
fabric tree is small and sits near the north pin gap.

10. Scan
========

Every flop is a scan flop. There are eight chains, and the longest holds at
most 5% more flops than the shortest. The fabric-domain flops head one chain
and are followed by a lockup latch, transparent while ``fab_clk`` is low,
before the core flops. No chain, and no fabric segment ahead of the latch,
ends on the first stage of a synchronizer. Flops are swapped for scan flops
after the floorplan and stitched by location after the first global
placement. ``scan_en`` gets its own buffer tree. The layout's constraints
give the scan inputs the shift mode's minimum input delay of 0 ns against
``core_clk``, so that hold into the head of every chain is repaired with
the rest, and not left to where placement puts the input buffers.

The chain count follows "Design for Testability (DFT): Scan", section
"Multiple Scan Registers": the test length is set by the longest chain, so
the chains are balanced. Each chain is flushed with the shift register test
of "Digital Testing: Scan-Path Design", section "Seq. ATPG model" (the
sequence 0011... of length n_ff + 4 in scan mode), on the routed netlist.

11. Budgets
===========

The main timing budgets at the slow corner are given in the following
table.

=========================================  ===================================================
Path                                       Available
=========================================  ===================================================
register to register, core                 7.14 ns less 0.2 ns uncertainty and 5% OCV, about 6.6 ns
SRAM clock to output register              7.14 + 0.9 - 5.34 - 0.2 = 2.5 ns after the access, less 5% OCV
``dc_*`` pin to input register             7.14 - 3.2 - 0.2 = 3.74 ns
output register to ``dec_*``, ``irq``      7.14 - 2.9 - 0.2 = 4.04 ns
AHB inputs to register                     20 - 10 - 0.5 = 9.5 ns
register to AHB outputs                    20 - 9 - 0.5 = 10.5 ns
crossing and reset paths                   ``set_max_delay`` of at most 7.14 ns
=========================================  ===================================================

12. Four-tone derivative
========================

``ttr_monitor_t4`` is the block at ``TONE_COUNT`` = 4, laid out as a hard
macro of its own. Its ports, clocks, modes, budgets, power grid plan,
clock plan and scan plan are those of ``ttr_monitor``. Its top module is
written by make from ``ttr_monitor.v`` with only the module name and the
tone count changed, so every instance name below the top, and every name
that the constraints and checks use, is the block's. The units' RTL is
shared. The derivative's top, its copies of the testbenches and its flow
settings stand in ``t4/``, outside the block's synthesis input.

12.1 Outline
------------

The outline is derived as in section 7, from the first synthesis of the
derivative with its clock gates. That netlist holds 687,195 um2 of cells,
counted from the cells' LEF sizes as the placed-layout check counts them
(687,026 um2 in the synthesis report's Liberty areas), so the core needs
(687,195 + 565,255) / 0.52 = 2,408,558 um2. Its height at 1.5:1 is
1,267.2 um, rounded up to 336 rows (1,270.08 um). The width is 1.5 times
that height, 3,969 sites (1,905.12 um), so the core is 1.5:1 exactly and
51.76% full. The die is the core with the block's pin ring of 25 sites and
3 rows on each side. The following table gives the outline.

=======  ====================================  ===================
Outline  Corners (um)                          Size (um)
=======  ====================================  ===================
Die      (0, 0) to (1929.12, 1292.76)          1,929.12 x 1,292.76
Core     (12.00, 11.34) to (1917.12, 1281.42)  1,905.12 x 1,270.08
=======  ====================================  ===================

The die covers 2,493,889 um2. The placed-layout check holds the starting
utilization between 51.5% and 52.0% of the netlist in the layout, the core
to 1.5:1 within one row and one site, and the die to the core plus the
ring. A change of the RTL that moves the utilization out of that window
needs the outline derived again.

12.2 Floorplan
--------------

The arrangement by data flow is the block's (section 7): power logs along
the north edge around the AHB pins, Doppler logs along the south edge
around the scan pins, survivor SRAMs in the east half of the middle band
with the Viterbi decoder between them, sample input and mixer at the west
edge, the carrier PLL next to them, the four correlators in the centre and
the output stream at the east edge. The SRAMs are placed as given in the
following table, with the block's halos.

===========  ======  ====================
Instance     Orient  Lower left (um)
===========  ======  ====================
``u_plog0``  R0      (12.00, 1160.46)
``u_plog1``  R0      (1132.32, 1160.46)
``u_dlog0``  MX      (12.00, 11.34)
``u_dlog1``  MX      (1132.32, 11.34)
``u_surv0``  R0      (1194.72, 793.80)
``u_surv1``  MX      (1194.72, 355.32)
===========  ======  ====================

Nets between the logic above and below a survivor SRAM pass beside it
from north to south, which only the vertical layers Metal2 and Metal4 can
carry, because the SRAM blocks Metal1 to Metal4 over its area. Global routing leaves
0.35 of Metal2's tracks and 0.85 of Metal4's, at 0.48 um pitch on both, so
a vertical channel carries 2.50 tracks per um. The block's 12 um pin ring
east of ``u_surv1`` gave 30 tracks to the 32 nets that passed it there.
Each survivor SRAM of the derivative therefore stands 19.20 um from the
core's east edge: 32 nets at 2.50 tracks per um need 12.8 um, and half as
much again is kept for access to the pins of the cells at the channel's
ends, rounded up to whole sites. A placement blockage keeps cells out of
each channel over the SRAM's height and its pin halo.

The pins are placed by the pin placer within the regions given in the
following table, each on the edge of its interface and between the SRAMs'
halos. Horizontal pins are on Metal3 and vertical pins on Metal2.

==========  ===========================================  ======================
Edge        Ports                                        Region (um)
==========  ===========================================  ======================
north       ``fab_clk``, ``fab_rst_n``, ``ahb_*``        x 816.48 to 1112.32
south       ``scan_en``, ``test_mode``, ``scan_*``       x 816.48 to 1112.32
west        ``core_clk``, ``core_rst_n``, ``dc_*``       y 150.12 to 1140.46
east        ``dec_*``, ``irq``                           y 512.29 to 773.80
==========  ===========================================  ======================

12.3 Power, clock and scan
--------------------------

The grid follows section 8 in the derivative's core: 24 pairs of
TopMetal1 straps, the outer ones 64.32 um and 64.20 um inside the west and
east core edges, and 20 pairs of Metal5 straps, at the block's pitches. The clock trees follow section 9. The SRAM clock branch
gives the eight SRAM clock pins a lead over the mean register that
follows from the depth of the register tree in this core, and the
insertion-delay check reports it for each pin. The scan plan of section
10 gives eight chains of 735 and 736 flops.

13. 160 MHz speed grade
=======================

``ttr_monitor_f160`` is the block at three tones with the core clock at
160 MHz (6.25 ns), laid out as a third hard macro for a chip whose
down-converter delivers one sample per cycle at that rate. Its ports,
function, fabric clock, shift mode, uncertainties, port budgets in
nanoseconds, layers and IR limit are the block's. Its top module is
written by make from ``ttr_monitor.v`` with only the module name
changed, so every instance name is the block's, and the units' RTL is
shared. No unit is replaced for timing (section 13.3). The speed
grade's top, its copies of the benches and constraints and its flow
settings stand in ``f160/``, outside the other levels' synthesis input.

13.1 Constraints and budgets
----------------------------

The functional, shift and layout constraints are written by make from the
block's with every 7.14 ns value at 6.25 ns and nothing else changed:
the core period and the ``set_max_delay`` bounds of the resets, the
bridge crossings, the scan pins and the lockup latch, ten lines in the
functional file and four in the shift file. The main budgets at the slow
corner are given in the following table. A port register may sit up to
0.5 ns before the mean clock arrival, which takes that much from an input
path.

=========================================  ===================================================
Path                                       Available
=========================================  ===================================================
register to register, core                 6.25 ns less 0.2 ns uncertainty and 5% OCV, about 5.75 ns
SRAM clock to output register              6.25 + lead - 5.34 - 0.2 = 0.71 ns + lead after the access, less 5% OCV
``dc_*`` pin to input register             6.25 - 3.2 - 0.2 = 2.85 ns, 2.35 ns at an early register
output register to ``dec_*``, ``irq``      6.25 - 2.9 - 0.2 = 3.15 ns
AHB inputs to register                     20 - 10 - 0.5 = 9.5 ns
register to AHB outputs                    20 - 9 - 0.5 = 10.5 ns
crossing and reset paths                   ``set_max_delay`` of at most 6.25 ns
=========================================  ===================================================

The bridge's synchronizers see 3.2 core cycles to a fabric cycle,
against 2.8 at 140 MHz. An access takes 10 to 12 ``fab_clk`` cycles from
its address edge to its last edge, against 11 to 12 at 7.14 ns, because
the core's part of the handshake is shorter. The testbench's runs pass at
6.25 ns.

13.2 Outline
------------

The outline is derived as in section 12.1 from the first synthesis at
6.25 ns with its clock gates. That netlist holds 630,956 um2 of cells
(635,876 um2 for the block's netlist at 7.14 ns), so the core needs
(630,956 + 565,255) / 0.52 = 2,300,406 um2. Its height at 1.5:1 is
1,238.4 um, rounded up to 328 rows (1,239.84 um). The width is 1.5 times
that height, 1,859.76 um, rounded up to 3,875 sites (1,860.00 um), so the
core is 1.5:1 within one site and 51.87% full. The die is the core with
the block's pin ring. The following table gives the outline.

=======  ====================================  ===================
Outline  Corners (um)                          Size (um)
=======  ====================================  ===================
Die      (0, 0) to (1884.00, 1262.52)          1,884.00 x 1,262.52
Core     (12.00, 11.34) to (1872.00, 1251.18)  1,860.00 x 1,239.84
=======  ====================================  ===================

The die covers 2,378,588 um2. The placed-layout check holds the starting
utilization between 51.5% and 52.0%, the core to 1.5:1 within one row and
one site, and the die to the core plus the ring.

13.3 Timing closure
-------------------

Synthesis at the 6.25 ns target met the period without a change of the
RTL. At placement no setup endpoint failed, and the sign-off of the first
layout gave +0.172 ns of setup and +0.068 ns of hold (run 30). The block's
own netlist, synthesized for 7.14 ns and timed at 6.25 ns, fails 224
endpoints by up to 0.694 ns, 26 to 36 logic levels deep in the carrier
loop, the demodulator, the mixer and the tone correlators. The synthesis
target alone therefore closes the period, and no unit is replaced. The
worst paths launch from registers behind a clock gate, 0.1 to 0.25 ns
later in the tree than their capture registers. That skew is the first
margin to take back with useful skew if a later change needs it.

13.4 Floorplan
--------------

The arrangement by data flow is the block's, with the derivative's
survivor channels of 19.20 um (section 12.2). The SRAMs are placed as
given in the following table.

===========  ======  ====================
Instance     Orient  Lower left (um)
===========  ======  ====================
``u_plog0``  R0      (12.00, 1130.22)
``u_plog1``  R0      (1087.20, 1130.22)
``u_dlog0``  MX      (12.00, 11.34)
``u_dlog1``  MX      (1087.20, 11.34)
``u_surv0``  R0      (1149.60, 774.90)
``u_surv1``  MX      (1149.60, 347.76)
===========  ======  ====================

The via stacks from each TopMetal1 strap down to the rails leave 7 of the
17 vertical Metal2 tracks of a global-routing cell edge under the strap,
at the router's adjustment. The first layout's global route overflowed
there, so the cell density under each TopMetal1 strap is held to 40% by a
partial placement blockage, and the placement density is 0.58 against the
block's 0.62 (run 31). The pins are placed within the regions of the
following table, as at the derivative.

==========  ===========================================  ======================
Edge        Ports                                        Region (um)
==========  ===========================================  ======================
north       ``fab_clk``, ``fab_rst_n``, ``ahb_*``        x 816.48 to 1067.20
south       ``scan_en``, ``test_mode``, ``scan_*``       x 816.48 to 1067.20
west        ``core_clk``, ``core_rst_n``, ``dc_*``       y 150.12 to 1110.22
east        ``dec_*``, ``irq``                           y 504.73 to 754.90
==========  ===========================================  ======================

13.5 Power, clock and scan
--------------------------

The grid follows section 8 in the speed grade's core: 24 pairs of
TopMetal1 straps and 20 pairs of Metal5 straps at the block's pitches.
The clock trees follow section 9, and the SRAM clock branch gives the
eight SRAM clock pins their lead. The scan plan of section 10 gives eight
chains of 676 and 677 flops.

13.6 SRAM clock advance
-----------------------

At 6.25 ns the SRAMs bound the period from both sides. A read leaves
6.25 + L - 5.34 - 0.2 = 0.71 ns + L after the survivor SRAMs' access at
the slow corner, less 5% OCV on it (0.27 ns), the wire and the capture
register's setup, where L is the lead of the SRAM clock pin on the
registers. Without a lead that is about 0.15 ns, which placement
measured on the read paths before the tree (run 30). The lead takes as
much from the paths into the SRAMs' address, data and enable pins, whose
setup is at most 0.97 ns, and gives as much to their hold, up to 1.38 ns
at the slow corner and 0.64 ns at the fast one against about 0.3 ns and
0.15 ns of clock to output from the registers. The lead is therefore
judged for each pin against the read and input setup at the slow corner
and the input hold at both corners: it can fall by the smaller of the
read and hold slacks and rise by the input setup slack. ``make
sram-advance`` measures it on the routed layout with the sign-off
command's extraction of each corner.

The SRAM clock branch of section 9 gives every pin a lead of 1.22 to
1.24 ns at the slow corner and 0.48 to 0.50 ns at the fast corner in
release 1.5 (run 32). The slow corner's figures for each pin are given
in the following table, with the range over which the lead could move
without a failing path.

==========================  ========  ==========  ==========  ==========  ==============
Pin                         Lead      Read setup  Input       Input hold  Lead range
                            (ns)      (ns)        setup (ns)  (ns)        (ns)
==========================  ========  ==========  ==========  ==========  ==============
``u_dlog0.u_ram/A_CLK``     1.237     1.332       0.723       0.939       0.30 to 1.96
``u_dlog1.u_ram/A_CLK``     1.244     1.335       0.540       0.504       0.74 to 1.78
``u_plog0.u_ram/A_CLK``     1.235     1.315       1.388       0.779       0.46 to 2.62
``u_plog1.u_ram/A_CLK``     1.227     1.259       1.624       0.535       0.69 to 2.85
``u_surv0.u_ram/A_CLK``     1.217     none        3.639       0.416       0.80 to 4.86
``u_surv0.u_ram/B_CLK``     1.217     1.194       3.023       1.336       0.02 to 4.24
``u_surv1.u_ram/A_CLK``     1.219     none        3.633       0.378       0.84 to 4.85
``u_surv1.u_ram/B_CLK``     1.219     1.155       3.015       1.341       0.06 to 4.23
==========================  ========  ==========  ==========  ==========  ==============

The survivor SRAMs' port A only writes, so it has no read path. One
lead for all eight pins can lie between 0.84 ns and 1.78 ns at the slow
corner, and the branch's 1.22 to 1.24 ns lies inside with at least
0.38 ns to either end. At the fast corner the input hold slacks are
0.13 to 0.48 ns, the least into the survivor SRAMs' write ports. The
lead depends on the hold that repair covers with buffers, so the range
holds for this layout.

14. Revision 2
==============

Revision 2 of ``ttr_monitor`` stores a byte that arrives while a byte is
transferred from the full stream FIFO (section 3.12), and its ``ID`` reads
0x54545202. Its RTL is the block's with the change of
``eco/revision2_rtl.patch`` applied to a copy, and its benches take the
expected ``ID`` and a directed check of the FIFO rule from
``eco/revision2_tests.patch``. The flow lays it out as the level
``ttr_monitor_eco`` with the block's outline, pins, macro places, power
grid and settings, so the chip keeps the macro's abstract view. Its top
module, GDS cell and LEF cell stay ``ttr_monitor``. The derivative and the
speed grade stay at revision 1.

Releases 1.6 and 1.7 made revision 2 as a metal-only change of release
1.3's routed layout, from nine spare cells of two groups. The repairs of
release 1.8 add flops to units that every macro shares, which no spare
group can give, so revision 2 is laid out afresh, and the scripts of the
metal-only change stand outside the build ("ECO scripts", section 1).
