.. ---------------------------------------------------------------
.. interface.rst  Ports, registers and address map
.. ---------------------------------------------------------------

===========================================
TT&R monitor interface specification
===========================================

1. Ports
========

The ports are grouped by edge in the following table. Every port that
carries data is registered at the port, with no logic between the pin and
the register.

======  ==================  ===  =====  ==========  ==============================================
Edge    Port                Dir  Width  Clock       Function
======  ==================  ===  =====  ==========  ==============================================
West    ``core_clk``        in   1                  core clock, 140 MHz
West    ``core_rst_n``      in   1      async       core reset, active low
West    ``dc_i``            in   16     core_clk    sample I, two's complement
West    ``dc_q``            in   16     core_clk    sample Q, two's complement
West    ``dc_valid``        in   1      core_clk    sample strobe
East    ``dec_data``        out  8      core_clk    decoded byte
East    ``dec_valid``       out  1      core_clk    byte valid
East    ``dec_ready``       in   1      core_clk    byte accepted
East    ``irq``             out  1      core_clk    interrupt, active high level
North   ``fab_clk``         in   1                  fabric clock, 50 MHz
North   ``fab_rst_n``       in   1      fab_clk     AHB HRESETn
North   ``ahb_hsel``        in   1      fab_clk     AHB-Lite HSEL
North   ``ahb_haddr``       in   14     fab_clk     HADDR[13:0], byte address
North   ``ahb_htrans``      in   2      fab_clk     HTRANS
North   ``ahb_hwrite``      in   1      fab_clk     HWRITE
North   ``ahb_hsize``       in   3      fab_clk     HSIZE
North   ``ahb_hwdata``      in   32     fab_clk     HWDATA
North   ``ahb_hready``      in   1      fab_clk     HREADY
North   ``ahb_hrdata``      out  32     fab_clk     HRDATA
North   ``ahb_hreadyout``   out  1      fab_clk     HREADYOUT
North   ``ahb_hresp``       out  1      fab_clk     HRESP
South   ``scan_en``         in   1      both        scan enable and clock-gate test enable
South   ``test_mode``       in   1      both        test mode, bypasses reset synchronizers
South   ``scan_in``         in   8      both        scan chain inputs
South   ``scan_out``        out  8      both        scan chain outputs
======  ==================  ===  =====  ==========  ==============================================

In functional mode ``scan_en`` and ``test_mode`` must be 0.

``dec_ready`` is the one input that is not registered at the port. It is
the stream's flow control and reaches the FIFO's read logic directly, since
a registered ready would show a transferred byte a second time. The AHB
transfer request (``HSEL``, ``HTRANS[1]`` and ``HREADY``) passes one AND gate
before its registers, because ``HREADYOUT`` is registered and an IDLE
transfer gets a zero-wait response. ``HTRANS[0]`` is not read.

2. Sample input
===============

The pins ``dc_i``, ``dc_q`` and ``dc_valid`` are registered in every cycle.
A sample is accepted when its strobe is high, ``FREEZE`` is clear and the
core is out of reset. The values on ``dc_i`` and ``dc_q`` in cycles without
a strobe are ignored.

3. Decoded stream
=================

``dec_data`` carries decoded bytes, the earliest decoded bit in bit 7. A
byte is transferred at a rising edge of ``core_clk`` with ``dec_valid`` and
``dec_ready`` both high. ``dec_valid`` does not depend on ``dec_ready`` and
stays high, with ``dec_data`` unchanged, until the byte is transferred.
``dec_valid`` is low during a core reset.

The stream has no flow control back into the decoder. Decoded bytes wait
in a FIFO of 16 bytes, 15 storage places and the port register that drives
``dec_data``, and leave in the order in which they arrived. A byte arrives
in the core cycle in which the decoder delivers it and enters the FIFO at
the ``core_clk`` edge that ends that cycle. The FIFO is full when it holds
16 bytes, that is with ``dec_valid`` high and 15 bytes waiting behind the
one on ``dec_data``. The outcome for an arriving byte is given in the
following table for each revision of the design (section 5).

=======================================  ====================  ====================
FIFO in the byte's arrival cycle         Revision 2            Revision 1
=======================================  ====================  ====================
not full                                 stored                stored
full, a byte transferred in that cycle   stored                dropped and counted
full, no transfer (``dec_ready`` low)    dropped and counted   dropped and counted
=======================================  ====================  ====================

A dropped byte increments ``STREAM_DROP_COUNT`` (saturating) and sets
``STREAM_OVERFLOW`` at the edge that ends its arrival cycle. In revision 2
the transfer frees a place at the same edge at which the byte arrives. The
port register takes the oldest waiting byte, and the storage place that
held it takes the arriving byte, so the FIFO again holds 16 bytes with the
arriving byte last, and neither ``STREAM_DROP_COUNT`` nor
``STREAM_OVERFLOW`` changes. A consumer that keeps ``dec_ready`` high
whenever ``dec_valid`` is high never lets the FIFO fill, and sees the same
stream from both revisions.

``irq`` is the OR of every status bit whose enable in ``IRQ_ENABLE`` is set,
registered once, so it follows STATUS by one core cycle. It falls at the
first ``core_clk`` edge after the one at which the write that clears the
last enabled bit takes effect (section 4), unless an event sets an enabled
bit in the write's cycle.

4. Host interface
=================

The host interface is an AHB-Lite slave on ``fab_clk``. Only 32-bit
transfers (``HSIZE = 2``) to word-aligned addresses are supported.
Registers live in the core domain and every access crosses the bridge, so a
read or write completes with wait states (``HREADYOUT`` low). At 50 MHz
against 140 MHz an access takes about 11 fabric cycles (measured in the
testbench's ``handoff`` run). IDLE and BUSY transfers get a zero-wait OKAY.

The bridge request of an access rises at the second ``fab_clk`` edge after
the edge that samples its address phase, and the core samples it at the next
``core_clk`` edge. A fabric reset that asserts after that ``core_clk`` edge
does not stop a write in the core, so the write takes effect although its
transfer on the bus is lost. A fabric reset that asserts before the request
rises leaves the register unchanged. Between the two edges either outcome is
allowed.

The core performs the access in the cycle that ends at the third
``core_clk`` edge after the one that samples the request. A write takes
effect at that edge, and a read of a log SRAM is issued in that cycle.

An ERROR response takes two cycles, with ``HRESP`` high and ``HREADYOUT`` low
in the first and high in the second. ERROR answers:

- an address outside the map below, or a register address marked absent,
- a write to a log bank,
- a transfer with ``HSIZE`` other than 2, or with ``HADDR[1:0]`` not zero,
- every access while the fabric side sees the core in reset, and an access
  in flight when a core reset asserts, unless the reset asserts in the last
  three cycles of the access. The TT&R monitor specification, section 5.1,
  gives the outcome for each cycle of an access, in functional and in test
  mode.

An access answered with ERROR has no effect, so a count-word or last-word
read answered with ERROR neither holds nor releases the shadow set. Writes
to read-only registers are ignored and answer OKAY. Reads of write-only
bits return 0.

4.1 Address map
---------------

The address map is given in the following table.

===============  ====================  ===================================
Byte address     Region                Access
===============  ====================  ===================================
0x0000-0x0FFF    registers             see section 5
0x1000-0x17FF    Doppler log bank 0    read only, 256 entries of 8 bytes
0x1800-0x1FFF    Doppler log bank 1    read only
0x2000-0x27FF    power log bank 0      read only
0x2800-0x2FFF    power log bank 1      read only
0x3000-0x3FFF    none                  ERROR
===============  ====================  ===================================

Log entry e of a bank lies at ``base + 8 * e``, the low word first. A
Doppler entry holds the carrier loop frequency word (low word) and rate word
(high word) of one loop update. Power entry ``e = d * TONE_COUNT + j`` holds
the carrier power (low word) and the power of tone j (high word) of the d-th
dump in the bank. Entries that the logger has not written since reset read
as the SRAM's content, which is undefined.

5. Registers
============

Every register is 32 bits wide. Unused bits read 0 and ignore writes. The
registers are given in the following table, with their reset values. RW
registers read back what was written, after the stated limits.

======  ======================  ====  ============  ====================================================================
Offset  Name                    Type  Reset         Content
======  ======================  ====  ============  ====================================================================
0x000   ``ID``                  RO    see text      [31:8] block identifier 0x545452, [7:0] revision
0x004   ``INFO``                RO    TONE_COUNT    [3:0] number of tone correlators
0x008   ``CONTROL``             RW    0             [0] ``FREEZE``
0x00C   ``STATUS``              W1C   0             event bits, table below
0x010   ``IRQ_ENABLE``          RW    0             [6:0] one enable per status bit
0x014   ``LOOP_LEN``            RW    1024          [15:0] loop period in samples, a write below 32 stores 32
0x018   ``DUMP_LOOPS``          RW    16            [7:0] dump period in loop periods, a write of 0 stores 1
0x01C   ``CARRIER_FREQ``        RW    0             [31:0] carrier NCO frequency word
0x020   ``CARRIER_K1``          RW    0             [15:0] signed proportional gain
0x024   ``CARRIER_K2``          RW    0             [15:0] signed frequency gain
0x028   ``CARRIER_K3``          RW    0             [15:0] signed rate gain
0x02C   ``CARRIER_SHIFT``       RW    0             [4:0] phase detector shift
0x030   ``SUB_FREQ``            RW    0             [31:0] subcarrier NCO frequency word
0x034   ``SUB_K1``              RW    0             [15:0] signed
0x038   ``SUB_K2``              RW    0             [15:0] signed
0x03C   ``SUB_SHIFT``           RW    0             [4:0] Costas error shift
0x040   ``SYM_FREQ``            RW    0             [31:0] symbol rate word, a write above 0x40000000 stores 0x40000000
0x044   ``SYM_K1``              RW    0             [15:0] signed
0x048   ``SYM_K2``              RW    0             [15:0] signed
0x04C   ``SYM_SHIFT``           RW    0             [4:0] timing error shift
0x050   ``SOFT_SHIFT``          RW    0             [4:0] soft symbol shift
0x054   ``SYNC_WINDOW``         RW    0             [9:0] window in trellis steps, 0 disables the test
0x058   ``SYNC_THRESHOLD``      RW    0xFFFF        [15:0] metric growth that causes a slip
0x05C   ``POWER_SHIFT``         RW    0             [4:0] carrier shift PC, [12:8] tone shift PT
0x060   ``CARRIER_STATE_F``     RO    0             frequency word freq(k) of the last loop update
0x064   ``CARRIER_STATE_R``     RO    0             rate word rate(k) of the last loop update
0x068   ``SLIP_COUNT``          RO    0             [15:0] pair slips, saturating
0x06C   ``STREAM_DROP_COUNT``   RO    0             [15:0] dropped bytes, saturating
0x070   ``DLOG_STATE``          RO    0             [0] bank 0 full, [1] bank 1 full, [2] current bank, [31:16] dropped updates, saturating
0x074   ``PLOG_STATE``          RO    0             [0] bank 0 full, [1] bank 1 full, [2] current bank, [31:16] dropped dumps, saturating
0x078   ``LOG_ENTRIES``         RO    see text      [8:0] entries in a full Doppler bank (256), [24:16] entries in a full power bank
0x07C   ``LOG_RELEASE``         WO    0             [0] release Doppler bank 0, [1] Doppler bank 1, [2] power bank 0, [3] power bank 1
0x100   ``TONE_FREQ_j``         RW    0             [31:0] frequency word of tone j, at 0x100 + 0x10 * j
0x104   ``TONE_AID_j``          RW    0             [15:0] unsigned aiding ratio of tone j, at 0x104 + 0x10 * j
0x108   ``TONE_CORR_j``         RO    0             correction CT(j) in force, at 0x108 + 0x10 * j
0x200   ``DUMP_COUNT``          RO    0             [15:0] dump index, [31:16] missed dumps; the read holds the set
0x204   ``TONE_I_LO_j``         RO    0             AI(j) bits 31:0, at 0x204 + 0x10 * j
0x208   ``TONE_I_HI_j``         RO    0             AI(j) bits 39:32, sign-extended, at 0x208 + 0x10 * j
0x20C   ``TONE_Q_LO_j``         RO    0             AQ(j) bits 31:0, at 0x20C + 0x10 * j
0x210   ``TONE_Q_HI_j``         RO    0             AQ(j) bits 39:32, sign-extended, at 0x210 + 0x10 * j; the read of tone TONE_COUNT-1 releases the set
======  ======================  ====  ============  ====================================================================

Tone registers for j at or above ``TONE_COUNT``, and every other offset in
0x000-0xFFF not in the table, are absent and answer ERROR. ``LOG_ENTRIES``
resets to ``256 | (floor(256 / TONE_COUNT) * TONE_COUNT) << 16``.

``CARRIER_STATE_F`` and ``CARRIER_STATE_R`` change at the same ``core_clk``
edge, so they always hold the words of one loop update. The TT&R monitor
specification, section 4, gives that edge and the edges of the other
events.

``ID`` reads 0x545452 in bits 31:8 on every macro, and its low byte gives
the revision of the design. Apart from ``ID``, revision 2 differs from
revision 1 only in the stream FIFO's rule for a byte that arrives while a
byte is transferred from the full FIFO (section 3). The value that each
macro reads is given in the following table.

======================  ============  ========  ==============
Macro                   Releases      Revision  ``ID``
======================  ============  ========  ==============
``ttr_monitor``         1.6 to 1.8    2         0x54545202
``ttr_monitor``         1.0 to 1.5    1         0x54545201
``ttr_monitor_t4``      1.4 to 1.8    1         0x54545201
``ttr_monitor_f160``    1.5 to 1.8    1         0x54545201
======================  ============  ========  ==============

Software that depends on the stream's behaviour at a full FIFO reads the
revision from ``ID[7:0]``.

The status bits are given in the following table. Each is set by its event
and cleared by writing 1 to it. An event in the same cycle as the clearing
write leaves the bit set.

===  ===================  ===========================================
Bit  Name                 Set by
===  ===================  ===========================================
0    ``DUMP_READY``       a dump copied into the shadow set
1    ``DLOG_FULL``        a Doppler bank becoming full
2    ``PLOG_FULL``        a power bank becoming full
3    ``DLOG_OVERFLOW``    a loop update dropped by the Doppler logger
4    ``PLOG_OVERFLOW``    a dump dropped by the power logger
5    ``STREAM_OVERFLOW``  a decoded byte dropped at the full FIFO
6    ``SYMBOL_SLIP``      a pair slip of the Viterbi decoder
===  ===================  ===========================================

A bit is set at the ``core_clk`` edge that ends the cycle of its event.
``DUMP_READY`` is set in the cycle of the dump. The logger bits come one
cycle after the logger's own cycle: ``*_FULL`` is set at the edge after the
cycle in which the logger writes the last entry of a bank, and
``*_OVERFLOW`` at the edge after the cycle in which it drops an update,
which is the cycle of the update's first entry.

A register write takes effect in the core at the edge given in section 4,
before the write is acknowledged, and the datapath uses it from the next
accepted sample.
The datapath results are defined for configuration written before samples
flow. Changing ``LOOP_LEN`` or ``DUMP_LOOPS`` while samples flow moves the
next boundary but defines no result.

6. Meeting requests
===================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

=============================================  ======================================================================================
Requests that meet                             Outcome
=============================================  ======================================================================================
host read of a log SRAM, logger write          the logger writes first, the read waits one cycle and returns the entry as written
status event, clearing write of the same bit   the bit stays set, and ``irq`` stays high while the bit is enabled
``LOG_RELEASE`` write, logger update           the release takes effect at the first update after the write cycle, not at this one; a
                                               release of a bank that is not full in the write's cycle has no effect, also when the
                                               bank fills in that cycle
bank swap, release of the other bank           the release is applied before the update that it precedes is written
dump, held shadow set                          the dump is missed and counted, the set is unchanged
dump, count-word or last-word read             the dump is missed and counted, whether or not the set is held, also while
                                               the core sees the fabric in reset
survivor port A write, port B read             never the same address, checked by an assertion in the wrapper
decoded byte, full FIFO                        revision 2: stored if a byte is transferred in the byte's arrival cycle, otherwise
                                               dropped and counted; revision 1: dropped and counted (section 3)
access in flight, core reset                   ERROR, or OKAY when the reset asserts in the access's last three cycles
access in flight, fabric reset                 the bus is reset; a write whose request the core has sampled takes effect
shadow set held, fabric reset                  the hold is released, and a count-word read that the reset cut or that the
                                               core performs while it sees the fabric in reset does not hold the set
                                               (TT&R monitor specification, section 5.2)
=============================================  ======================================================================================
