.. ---------------------------------------------------------------
.. 18_core_reset_test.rst  Core reset offset sweep, before the fix
.. ---------------------------------------------------------------

===============================================
Run 18: core reset in each cycle of an access
===============================================

Release 1.2 starts from a failing test. The test patch (``eco/test.patch``,
commit e06a3e8) adds a sweep to the bench's ``core_reset`` run: a core
reset pulse of a quarter ``core_clk`` period (1.785 ns) is centred in each
``fab_clk`` cycle of one read and one write of ``LOOP_LEN``, in functional
mode and then in test mode (``test_mode`` 1, ``scan_en`` 0). The cycles are
the transfer cycle after the address edge, ADDRESS, REQUEST, each of the
four WAIT cycles, the four settling cycles and the final cycle. Each offset
is checked against the specification, section 5.1: ERROR before the last
three cycles, OKAY with the correct data in them, the end by the sixth
``fab_clk`` edge after the pulse, every register at its reset value, and a
read that starts after the fourth edge after the release. An access with
no response 20 edges after the pulse counts as a hang, and a fabric reset
ends it. The patched bench ran in Verilator, as the sign-off command builds
it, against release 1.1's RTL and against the patched RTL
(``eco/rtl.patch``), and the four-state simulator gave the same outcome at
all 48 offsets.

At the run's clocks the acknowledge of one access falls before the next
leaves ADDRESS, so no back-to-back access reaches REQUEST. The bench slows
``core_clk`` to 60 ns for one pair of accesses to reach it, and restores it.

1. Results
==========

The ``core_reset`` run ended as given in the following table
(``+access_modes`` selects one mode).

=================  ==========  ======  =======================  ==============
RTL                Modes       Result  Checks                   Sweep
=================  ==========  ======  =======================  ==============
release 1.1        func        PASS    16,528 passed            24 of 24
release 1.1        test        FAIL    34 of 16,543 failed      6 of 24, 8 hangs
release 1.1        both        FAIL    34 of 20,694 failed      30 of 48
release 1.2        func        PASS    16,528 passed            24 of 24
release 1.2        test        PASS    16,528 passed            24 of 24
release 1.2        both        PASS    20,720 passed            48 of 48
=================  ==========  ======  =======================  ==============

Every offset in functional mode passed on both, with ERROR at the fifth
edge after the pulse (the sixth in the first settling cycle) and OKAY at
the third, second and first edge in the last three cycles. The other
eleven runs passed on both RTLs with the patched bench.

2. Failing offsets on release 1.1, test mode
============================================

The offsets of release 1.1 in test mode are given in the following table,
read and write alike unless stated. The offset is counted from the edge
that samples the address phase, and "edge n" is the rising ``fab_clk``
edge after the pulse at which ``HREADYOUT`` was sampled high.

================================  ===============  ======  ==================================  =================================================
State                             Offset           Due     Outcome on release 1.1              Failure
================================  ===============  ======  ==================================  =================================================
transfer cycle                    9.1 ns           ERROR   OKAY at edge 11, read 0x00000400    OKAY, late, cleared data; the write was kept
ADDRESS                           29.1 ns          ERROR   OKAY at edge 10, read 0x00000400    OKAY, late, cleared data; the write was kept
REQUEST                           49.1 ns          ERROR   OKAY at edge 19, read 0x00000400    OKAY, late, cleared data; the write was kept
WAIT 1 to 4                       49.1 to 109.1    ERROR   no response in 20 edges             hang, ended by the bounded wait
first settling cycle              129.1 ns         ERROR   OKAY at edge 5, read 0x00000000     OKAY where ERROR is due, read data cleared
second settling cycle             149.1 ns         ERROR   OKAY at edge 4, data correct        OKAY where ERROR is due
third and fourth settling, final  169.1 to 209.1   OKAY    OKAY at edges 3, 2, 1, correct      none
================================  ===============  ======  ==================================  =================================================

0x00000400 is the reset value of ``LOOP_LEN``, so a read that the pin
reset restarted after the pulse returned the cleared register. A write
that was kept took effect after the pulse, so the first read after the
release returned the written value (for example 0x00008fa9) in place of
0x00000400, and the reset-value check failed on ``LOOP_LEN``. Some lines
of the log:

::

    access reset: test mode, read, WAIT 1 of 4, +49.1 ns (cycle 2 of 11), ERROR due, hang, no response 20 fab_clk edges after the reset, ended by a fabric reset: FAIL
    access reset: test mode, read, SETTLE 1, +129.1 ns (cycle 6 of 11), ERROR due, OKAY at edge 5 with 0x00000000: FAIL
    access reset: test mode, read, REQUEST, +49.1 ns (cycle 2 of 21), ERROR due, OKAY at edge 19 with 0x00000400: FAIL
    access reset: 24 offsets, 6 passed, 0 ERROR, 16 OKAY, 8 hangs

The hangs and the OKAY with cleared data in the first settling cycle are
the two cases of design review finding R21. The kept writes and the late
OKAY after the transfer cycle, ADDRESS and REQUEST come from the same
cause: the pulse cleared the bridge while the slave never saw it, and the
slave went on to start a request after the core had left reset.

3. Other checks
===============

- On a copy of the patched RTL whose slave took ``core_ready`` through one
  flop in place of two, the sweep failed in both modes (ERROR where OKAY is
  due in the third settling cycle, OKAY with 0x00000000 in the first), 82
  of 20,688 checks.
- ``+access_modes=bogus`` failed the run.
- Not seen to fail: the check that the test access started at its
  reference phase, the reference access check, the check on the first
  access of the back-to-back pair, and the check that a common period of
  the clocks exists. A probe bound into the design for this run only (not
  part of the bench) confirmed on release 1.1's RTL that every pulse fell
  in its named state; that was not repeated on release 1.2's, whose state
  codes differ.
- One pulse position per cycle, the middle of the ``fab_clk`` cycle, and
  one clock phase per access were run. The run's earlier sweep in 2.3 ns
  steps covers other positions in functional mode.

4. Seed
=======

The test patch also seeds the bench's driver process from ``+seed``. The
four-state hand-off run ended as given in the following table.

========  =============  =============  =============
Bench     ``+seed=1``    ``+seed=2``    ``+seed=3``
========  =============  =============  =============
frozen    35,838 cycles  35,838 cycles  35,838 cycles
patched   35,847 cycles  35,849 cycles  35,847 cycles
========  =============  =============  =============

With the frozen bench the three logs were identical. With the patched
bench the strobe and ready traffic differs by seed (6,640, 6,650 and 6,633
strobes in the first 20,000 cycles). All twelve runs pass in Verilator with
``+seed=1`` and ``+seed=2`` on the patched RTL. The run times of the twelve
runs together went from 11.5 s to between 13.6 and 17.1 s (core_reset from
4.0 to between 6.0 and 9.3 s, on a loaded machine), within the 40 s that
the sign-off command allows.
