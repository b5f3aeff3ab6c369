.. ---------------------------------------------------------------
.. power_changes.rst  Clock gating changes of release 1.3
.. ---------------------------------------------------------------

=======================================
TT&R monitor clock gating changes
=======================================

1. Design
=========

Release 1.3 recovers power by adding clock gates to release 1.2's RTL in
two rounds. Most gates replace a hold multiplexer, so the gated registers
keep release 1.2's value in every cycle. Three changes of the first round
do not: the shifted loop sum of the carrier loop holds a value that
nothing reads, and the tone-aid product and the symbol increment load only
after an operand change, flagged by a register that release 1.2 does not
have. This document gives the argument for each of them. The second round
keeps every register's value, and section 5 gives the argument where that
rests on a property of the design rather than on the register's own hold
condition.

Each argument holds for ``test_mode`` 0 and 1 with ``scan_en`` at 0. None
of the registers concerned reads ``test_mode``, and each is cleared by the
core reset together with the registers it follows, so the core reset
pulses of test mode leave them as consistent as a functional reset does.

The changes and the bench runs that exercise them are given in the
following table.

================================  ===============================  ==================================================
Register                          Change                           Bench runs
================================  ===============================  ==================================================
``u_carrier_pll.shifted_sum``     loads once per loop period       every run with a loop update, the Doppler log and
                                                                   carrier corrections checked in ``workload``,
                                                                   ``handoff`` and ``log_overflow``
``u_carrier_pll.aid_product``     loads after an operand change,   every run with tone aids configured, dumps checked
                                  new flag ``operand_moved``       in ``short_dumps``, ``handoff`` and ``workload``,
                                                                   tone corrections read in ``handoff``
``u_demod.increment``             loads after an operand change,   every run that decodes, ``SYM_FREQ`` written in
                                  new flag ``increment_due``       every configuration and again in ``host``, also in
                                                                   test mode
================================  ===============================  ==================================================

2. Shifted loop sum
===================

In release 1.2 ``shifted_sum`` loaded ``doubled_sum >>> error_shift`` at
every enabled edge. It now loads only at the enabled edge with
``loop_flag[7]``, when the last sample of the loop period enters the sum,
and holds until the next loop period. Between those edges its value
differs from release 1.2's.

The only reader is the loop error, which loads at the enabled edge with
``update_step`` equal to 7. ``update_step`` becomes 7 at the edge that
loads ``shifted_sum``, so the error load is the next enabled edge. In
release 1.2 no enabled edge lies between them either, so the error reads
the value of the same edge in both, computed from the same loop sum and
the same ``CARRIER_SHIFT``. The loop error, the corrections, the Doppler
log and every port are therefore unchanged. A host write of
``CARRIER_SHIFT`` between the two edges cannot reach the error in either
version, because ``shifted_sum`` loads only at enabled edges in both.

3. Tone-aid product
===================

The product ``aid_product`` of the carrier correction ``C(k)`` and the
current ratio byte loads behind a gate enabled by ``enable`` and the new
flag ``operand_moved``. The flag is a strobe-clocked register set at an
enabled edge where the ratio byte changes or where the loop filter loads
its correction (``correction_load``), and cleared at the next enabled
edge without either. ``aid_product`` keeps release 1.2's value in every
cycle, and ``operand_moved`` is the added register.

Both operands change only at enabled edges. The ratio byte is a register
on the strobe gate, and the correction loads behind a gate enabled by the
filter's correction step. In release 1.2 the product loaded at every
enabled edge from the operands in force before that edge. If an operand changed at enabled edge E, the flag is set after E and the
product loads at the next enabled edge from the new operands, as in
release 1.2. If neither changed at E, the operands after E equal those
after the enabled edge before it, so release 1.2 would load the value
that the product already holds. After a core reset the product, both
operands and the flag are 0, and so is their product. By induction the
product equals release 1.2's after every edge, and the aided registers,
the tone NCO corrections and every port follow.

4. Symbol increment
===================

The demodulator's symbol increment, the sum of ``SYM_FREQ`` and the
symbol loop's correction ``CY`` limited to 0 to 2^30, loads behind a gate
enabled by ``enable`` and the new flag ``increment_due``. The flag is on
the free clock, because a host write can fall between strobes. It is set
at the edge that loads ``SYM_FREQ`` (``symbol_frequency_write``) or at an
enabled edge that loads ``CY``, and it holds until the next enabled edge,
which clears it unless a new write or load comes at that edge.
``increment`` keeps release 1.2's value in every cycle, and
``increment_due`` is the added register.

In release 1.2 the increment loaded at every enabled edge from the
operands in force before it. ``SYM_FREQ`` changes only at a host write and
``CY`` only at an enabled edge of the symbol loop. After a change the flag
is high at the first enabled edge that follows, so the increment loads the
new sum there, as in release 1.2. A write at an enabled edge is seen at
the next one in both versions, because the edge itself still reads the old
``SYM_FREQ``. At every other enabled edge the operands equal those of the
last load, so holding gives release 1.2's value. While ``FREEZE`` is set
no edge is enabled, and a write in that time is taken at the first
enabled edge after the release in both versions. After a core reset the
increment and both operands are 0, and the flag is 0.

5. Second round
===============

The second round puts free-clock flags behind gates whose enables are
the union of the flags' load conditions, and keeps each flag's next-state
logic. The gates are given in the following table.

========================================  ==========================================  ========================================
Gate                                      Enable                                      Registers
========================================  ==========================================  ========================================
``u_dlogger.u_flag_gate``,                entry, release write, host read, pending    ``full``, ``release_pending``,
``u_plogger.u_flag_gate``                 or issued read, data valid, full or         ``current_bank``, ``event_first``,
                                          overflow event                              ``dropping``, the read flags and the
                                                                                      event pulses, 13 flops each
``u_viterbi.u_sync.u_flag_clock_gate``    symbol, end of step, slip event             ``pair_half``, ``discard``,
                                                                                      ``slip_armed``, ``slip_event``
========================================  ==========================================  ========================================

Each of these registers holds whenever its gate is closed. For the logger,
pairing and slip flags this follows from the registers' own next-state
logic: with every term of the enable low, each next state equals the
present one, and a pulse flag that is high keeps its gate open for the
cycle in which it falls. No register is added, and none takes another
value in any cycle.

The logger flags are exercised by ``log_overflow``, ``collisions`` and
every run that reads a log, and the pairing and slip flags by ``slip``
and ``sync_margin``.

The Viterbi decoder's ``select``, ``surv_write`` and ``traceback_on`` were
moved onto its step gate and taken back to the free clock. They hold
there only because ``select`` and ``surv_write`` are low whenever no step
is busy, a property of the reachable states, and the equivalence checker
found no answer for it in the comparison with release 1.2.

A gate in front of the 18 gates of the output FIFO, opened by the union
of their enables, was tried and taken out again. It saved power, but the
equivalence checker found no partner for the FIFO gates behind it and
ended without an answer, so the comparison with release 1.2 would no
longer cover the FIFO.
