.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering rules
.. ---------------------------------------------------------------------------

==============================
Ataraxy-GRK interface
==============================

1 Overview
==========

Ataraxy-GRK takes pilot despreads and path records on two valid/ready streams, and
returns 56 complex combining weights an update (28 per carrier) on a third. Software
configures it through an AXI4-Lite register port, and the modem's test controller
reaches scan and MBIST through an IEEE 1149.1 TAP. This document gives everything
that is seen at the ports and registers. Numeric formats of the results are in the
specification, section 4.

All streams follow the AXI-Stream handshake: a transfer happens in a cycle in which
valid and ready are both 1, and a source holds its valid and data until then.
Complex words are packed as ``{imag, real}`` with the real part in the low half, in
two's complement.

2 Clocks and resets
===================

The block has three clocks. ``axi_aclk`` is ``clk`` divided by two outside the block,
with rising edges aligned at the two pins; the register file is timed against
``clk`` as a synchronous clock, with no synchronizer between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Logic
   * - ``clk``
     - 7.14 ns
     - reference
     - all but the register file and the TAP
   * - ``axi_aclk``
     - 14.28 ns
     - ``clk`` / 2, rising edges aligned
     - register file
   * - ``tck``
     - 50 ns
     - asynchronous
     - TAP

Each clock domain has its own reset. The table below gives what a reset of one
domain alone does. ``rst_n`` and ``axi_aresetn`` are synchronized: the domain enters
reset two clock cycles after the port falls and leaves it two cycles after the port
rises, so both edges are synchronous to the domain clock. ``trst_n`` resets the TAP
asynchronously and is released without a synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect while asserted
     - Effect on other domains
   * - ``rst_n``
     - core
     - ``dsp_ready``, ``path_ready`` and ``wgt_valid`` are 0. The update in progress,
       the parameter set, the slot history, both weight banks and the status counters
       are lost. An MBIST run is aborted within the enable rule of section 8.
     - Register values are kept. Pulse-table writes wait (section 6.3). STATUS shows
       ``core_in_reset``.
   * - ``axi_aresetn``
     - register file
     - All AXI ready and valid outputs are 0. CTRL and CLAMP_FLOOR return to their
       reset values, so CTRL.enable and CTRL.table_valid are 0. Status bits,
       counters and MBIST status are held in the core and are kept.
     - An update in progress completes, since the core samples its configuration at
       update start. No later update starts until software enables the block again.
   * - ``trst_n``
     - TAP
     - The TAP is in Test-Logic-Reset with IDCODE selected, the MBIST request and
       the scan-mode flop are 0, ``tdo`` is 0. Test-Logic-Reset reached through
       ``tms`` has the same effect.
     - An MBIST run in progress is aborted. The table is then invalid.

3 Ports
=======

The ports are listed below by interface. Directions are seen from the block.
Timing budgets are the specification's (section 6) and count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous input
   * - ``dsp_valid``
     - in
     - 1
     - despread offered
   * - ``dsp_ready``
     - out
     - 1
     - despread accepted
   * - ``dsp_data``
     - in
     - 24
     - pilot despread, ``{imag[11:0], real[11:0]}``
   * - ``dsp_finger``
     - in
     - 5
     - finger, 0 to 27
   * - ``dsp_carrier``
     - in
     - 1
     - carrier
   * - ``dsp_symbol``
     - in
     - 4
     - pilot symbol within the slot, 0 to 9
   * - ``dsp_last``
     - in
     - 1
     - last despread of the slot for this carrier
   * - ``path_valid``
     - in
     - 1
     - record offered
   * - ``path_ready``
     - out
     - 1
     - record accepted
   * - ``path_data``
     - in
     - 48
     - path, finger or noise record (section 4)
   * - ``wgt_valid``
     - out
     - 1
     - weight offered
   * - ``wgt_ready``
     - in
     - 1
     - weight accepted
   * - ``wgt_data``
     - out
     - 32
     - weight mantissa, ``{imag, real}``, Q1.15 each
   * - ``wgt_index``
     - out
     - 5
     - finger, 0 to 27
   * - ``wgt_carrier``
     - out
     - 1
     - carrier
   * - ``wgt_exponent``
     - out
     - 6
     - signed exponent of the carrier's weights
   * - ``wgt_last``
     - out
     - 1
     - 56th weight of the update
   * - ``axi_aclk``
     - in
     - 1
     - register port clock
   * - ``axi_aresetn``
     - in
     - 1
     - register port reset, active low
   * - ``s_axi_aw*``
     - 
     - 
     - ``awvalid`` in, ``awready`` out, ``awaddr[11:0]`` in
   * - ``s_axi_w*``
     - 
     - 
     - ``wvalid`` in, ``wready`` out, ``wdata[31:0]`` in, ``wstrb[3:0]`` in
   * - ``s_axi_b*``
     - 
     - 
     - ``bvalid`` out, ``bready`` in, ``bresp[1:0]`` out
   * - ``s_axi_ar*``
     - 
     - 
     - ``arvalid`` in, ``arready`` out, ``araddr[11:0]`` in
   * - ``s_axi_r*``
     - 
     - 
     - ``rvalid`` out, ``rready`` in, ``rdata[31:0]`` out, ``rresp[1:0]`` out
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - TAP clock, mode select and data in
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 outside scan mode

4 Path records
==============

Every half slot the searcher sends the parameter set of one update as a series of
48-bit records on ``path_data``. The record with the ``last`` bit closes the set for
both carriers and starts the update's clock. Bits 47 to 44 are common to all kinds.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - kind: 0 path, 1 finger, 2 noise, 3 reserved
   * - 45
     - carrier
   * - 44
     - last record of the update

The fields of each kind are given below. Gains are signed Q1.11, delays unsigned in
eighth chips, and the noise floor unsigned in units of 2^-16 of a full-scale gain's
power.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - path
     - 43:41, 40, 39:30, 23:12, 11:0
     - path 0 to 5, antenna, delay, gain imaginary, gain real
   * - finger
     - 43:39, 38, 37:28
     - finger 0 to 27, antenna, delay
   * - noise
     - 15:0
     - noise floor

A path is present on an antenna when its record for that antenna arrived; its gain on
the other antenna is then 0. A path's delay is the last one received for it. A finger
is present when its record arrived. Where a set repeats the record of a path on one
antenna, a finger or a carrier's noise floor, the last one received counts. Bits not
listed must be 0 and are ignored. A reserved kind, a path index of 6 or 7, or a
finger index above 27 is accepted and ignored, except that its last bit closes the
set, and sets STATUS.record_error.

After the record with ``last`` is accepted, ``path_ready`` stays 0 until the pulse
builder has read the whole set, and it is also 0 while an update runs. The next
update's records are therefore taken only after the running update has written its
last weight, so the time from an update's last record to its last weight is never
lengthened by waiting behind another update. The set is emptied when an update takes
it.

5 Despreads
===========

Despreads of one carrier arrive symbol by symbol through a slot, one per finger and
pilot symbol, and the despread carrying ``dsp_last`` completes the carrier's slot. The
block keeps three slots of each carrier: the slot being written and the two most
recently completed ones. The net response of an update is taken from the two
completed slots at the update start. A finger not delivered in a symbol counts as 0.
A despread repeated for a finger and symbol of a slot replaces the earlier one. A
finger above 27 or a symbol above 9 is accepted and dropped, except that its
``dsp_last`` completes the slot, and sets STATUS.despread_error.

``dsp_ready`` is 1 at all times outside reset and MBIST, except in three cases: for
a cycle while a previous write is completing, for about 40 cycles after a despread
with ``dsp_last`` while the carrier's next slot is cleared, and while a despread
would overwrite a slot that is being read for an update start (section 6.4). Slots are cleared one at a time, so ``dsp_ready`` can stay 0 about
40 cycles for each completed slot not yet cleared.

6 Ordering rules
================

Where requests can meet on one resource, the outcome is fixed as below.

6.1 Register read and write in one cycle
----------------------------------------

The read and write channels are independent. When a read and a write of one
register complete in the same cycle, the read returns the value before the write.
A W1C write and a hardware event that sets the same sticky bit leave the bit set. The
clear acts in the first core cycle of its register-port cycle only, so an event in
either core cycle of that register-port cycle is kept.

6.2 Updates and weight banks
----------------------------

An update starts only with a complete parameter set, CTRL.enable at 1, no update
running, no MBIST run granted and a free weight bank. Two banks alternate: one can
be streamed out while the other receives the next update. A bank is free again once
its 56th weight has left it for the output stage, which holds up to four weights. A
weight consumer that stops before it has taken 52 weights of a bank therefore stops
the second following update from starting, and nothing is lost or reordered.

6.3 Pulse-table writes
----------------------

A write to the table window is performed by the core, and its AXI write response is
sent only after that. It waits while the core is in reset, during MBIST and while an
update reads the table, and is performed after. An update that starts while a table
write waits uses the table as it was before the write.

6.4 Despread slot wrap
----------------------

The slot after the third wraps onto the oldest slot. If that slot is being read for
an update start, ``dsp_ready`` drops until the read has passed it. With no other
despread during the read, carrier 0's oldest slot is released 396 cycles after the
update start and carrier 1's 788 cycles after it, or 823 when carrier 0's next slot
is cleared meanwhile. The waiting despread is taken 38 cycles after the release. Each
despread taken during the read delays the release by up to 2 cycles and each slot
clear by 35, and a slot clear pending at the start delays the read by up to 37.
With despreads at the specified rate (one pilot symbol of each carrier every 9,333
cycles) the port therefore takes despreads again at most 1,010 cycles after the
update start. Faster despread traffic lengthens the wait by up to 2 cycles a
despread.

6.5 Covariance bank ports
-------------------------

The two ports of a covariance bank are never written and read at one address in one
cycle; the solver's pipeline orders its accesses so (specification, section 4.10).

6.6 MBIST request during an update
----------------------------------

An MBIST request waits for the end of the update in progress and until both weight
banks have been streamed out, so no weight is lost and ``wgt_valid`` is never
withdrawn. A stopped weight consumer therefore holds off MBIST too. No update starts
while the request waits. The run then holds ``dsp_ready``, ``path_ready`` and
``wgt_valid`` at 0. A parameter set partly received when the run is granted is kept.
Afterwards the slot history is empty and CTRL.table_valid is 0.

7 Registers
===========

The register port is AXI4-Lite, 32 bits, with a 12-bit byte address. ``wstrb`` is
ignored: every write writes the whole register, except that a write with ``wstrb``
of 0 writes nothing. The responses are OKAY (0) and SLVERR (2). An unmapped address,
a write to a read-only register and a read of the table window return SLVERR, with
read data 0. An address that is not a multiple of 4 is unmapped. Bits not listed
read 0 and ignore writes. The map is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x47524B01
   * - 0x004
     - CTRL
     - RW
     - [0] enable, [1] table_valid; reset 0. Hardware clears table_valid while MBIST
       is active.
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] busy: 1 from the acceptance of a set's last record until its last weight
       is accepted or the set is refused. [1] core_in_reset, [2] mbist_active;
       sticky, write 1 to clear:
       [3] clamp, [4] refused, [5] record_error, [6] despread_error,
       [7] history_short
   * - 0x00C
     - CLAMP_FLOOR
     - RW
     - [15:0] pivot floor; reset 0x0010
   * - 0x010
     - CLAMP_COUNT
     - RO
     - [15:0] clamped pivots since core reset, saturating
   * - 0x014
     - UPDATE_COUNT
     - RO
     - [15:0] updates completed since core reset, wrapping
   * - 0x018
     - UPDATE_CYCLES
     - RO
     - [15:0] cycles of the last update, the number of ``clk`` cycles from the edge
       that accepts the last record to the edge that accepts the last weight,
       saturating
   * - 0x01C
     - MBIST_STATUS
     - RO
     - [0] done, [1] pass, [2] fail, [7:4] first failing macro, 0 when the run
       passes (section 8)
   * - 0x800 to 0xBFC
     - TABLE
     - WO
     - [15:0] pulse-table entry (offset - 0x800) / 4, written into both copies

An update that finds CTRL.table_valid at 0 is refused: its parameter set is dropped,
STATUS.refused is set and no weights are produced.

8 TAP and MBIST
===============

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001.
Test-Logic-Reset, whether reached through ``trst_n`` or through ``tms`` at 1 on five
rising ``tck`` edges, clears the MBIST request and the scan-mode flop. The
instructions are listed below, and every other code selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x16B4B001; selected after Test-Logic-Reset
   * - 0b1111
     - BYPASS
     - 1 bit
   * - 0b1000
     - MBIST_START
     - 1 bit, read and write: the MBIST request level
   * - 0b1001
     - SCAN_MODE
     - 1 bit, read and write: the scan-mode flop
   * - 0b1010
     - MBIST_STATUS
     - 8 bits, read only: [0] done, [1] pass, [2] fail, [6:3] first failing macro,
       0 when the run passes

A rising edge of the MBIST request starts a run once no update is running and both
weight banks have been streamed out (section 6.6). A falling edge aborts a run in
progress. Done stays 1 while the request stays 1 after
the run. A core reset clears the core's record of a finished run, so a request at 1
when the core leaves reset starts a run. A write of 1 to MBIST_START that raises the request makes the TAP's done
read 0 until the core's done has been seen low, so a second run never shows the first
one's flag. A write of 1 over a request already at 1 starts nothing and leaves done
as it is. Pass, fail and
the macro index are valid when done is 1. The TAP's done follows the core's done by up
to two ``tck`` periods, so after a core reset the TAP can still read done with the
last run's result in that time. The macro indices are: I0 to I3 0 to 3, P0
4, P1 5, V0 6, V1 7, C0 to C3 8 to 11, W0 12, W1 13. The macro enable rule of the
SRAM datasheet holds on start, end and abort: ``BIST_EN`` changes only in a cycle with
``MEN`` and ``BIST_MEN`` at 0 and with both at 0 in the cycles before and after.

Scan mode is set through SCAN_MODE only while ``clk`` is stopped. It holds every clock
gate open, drives the internal resets from the reset ports, disables every SRAM and
enables ``scan_out``.
