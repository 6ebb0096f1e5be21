.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration
.. ---------------------------------------------------------------------------

===============================
Ataraxy-GRK integration notes
===============================

1 Block
=======

Ataraxy-GRK is handed over as one flat hard block, ``grk_top``, in IHP SG13G2, with
signals on Metal2 to Metal5 and its supply on TopMetal2. It sits between the
despreader on its west edge and the combiner on its east edge, and takes the
register port, the TAP and scan on its south edge. The die is 2,418.08 x 1,732.34 um
(Ataraxy-GRK specification, section 10.1). Its function, clocks and test are given in
the document Ataraxy-GRK specification, and its ports and registers in Ataraxy-GRK
interface. These notes give what the chip must provide around the block.

2 Clocks
========

The block has three clock pins, listed below with what the block's constraints
assume about each.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Pin
     - Period
     - Assumed at the pin
   * - ``clk``
     - 7.14 ns
     - core clock, 0.21 ns setup and 0.05 ns hold uncertainty
   * - ``axi_aclk``
     - 14.28 ns
     - ``clk`` divided by 2 outside the block, every rising edge aligned with a rising
       edge of ``clk``
   * - ``tck``
     - 50 ns
     - asynchronous to both

The block's constraints declare ``axi_aclk`` as a clock generated from ``clk`` by a
division by 2, with no offset between the rising edges at the two pins. Inside the
block the ``axi_aclk`` tree is built to the core tree's mean insertion delay, so the
edges stay aligned at the registers. Every path between the register file and the
core is timed as a synchronous path with no synchronizer, so the chip must deliver
the two clocks with their rising edges aligned at the pins. An offset between the
pins is covered only by the clock uncertainty and must be added to it when the chip
is timed.

The core clock's insertion delay inside the block is at most 3.0 ns and its skew at
most 0.6 ns at the slow corner. The implemented tree has an insertion delay of about
2.1 ns and a skew of about 0.3 ns there, with placement parasitics (specification,
section 9). The despreader and the combiner are expected to balance their trees to
the block's insertion delay, which the hand-off Liberty model gives for each corner.

In scan shift the tester drives ``clk`` and ``axi_aclk`` alike at 40 ns with the same
edges, so the chip's divider must be bypassed or both pins driven from the tester.
In scan capture and MBIST the functional relation of the two clocks applies.

3 Resets
========

Each clock domain has its own reset pin. The minimum pulse widths are listed below.
``rst_n`` and ``axi_aresetn`` are synchronized inside the block on both edges, so
their clocks must run while they are asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Pin
     - Minimum low time
     - Condition
   * - ``rst_n``
     - 4 ``clk`` cycles (28.6 ns)
     - ``clk`` running
   * - ``axi_aresetn``
     - 2 ``axi_aclk`` cycles (28.6 ns)
     - ``axi_aclk`` running
   * - ``trst_n``
     - 50 ns
     - asynchronous, needs no clock

The three resets can be asserted and released in any order, and each can be used
alone. A domain leaves reset two of its clock cycles after its pin rises. ``trst_n``
must be asserted at power-up, because it is the only reset of the scan-mode register.
Without it the block can power up in scan mode, with its macros disabled.

A pulse-table write through the register port is answered only after the core has
performed it. It therefore waits while ``rst_n`` holds the core in reset, during MBIST,
and while an update reads the table (up to about 15,000 core cycles, 107 us). Software
should load the table before it enables updates, or accept that wait.

``rst_n`` reaches the reset synchronizer as an asynchronous input, bounded to one core
period of delay from the pin. ``axi_aresetn`` is timed against ``axi_aclk`` with the
register port's budget, and ``trst_n`` against ``tck`` with the TAP's budget.

4 Scan-mode procedure
=====================

Scan mode is set through the TAP and is a static signal for timing. The test
controller must follow the steps below.

#. Stop ``clk`` and ``axi_aclk``.
#. Through the TAP, load the instruction SCAN_MODE (0b1001), shift a 1 into its data
   register and pass Update-DR.
#. Hold ``rst_n`` and ``axi_aresetn`` high for shift, because in scan mode they drive
   the internal resets directly.
#. Shift with ``scan_en`` at 1 at 25 MHz, with ``clk`` and ``axi_aclk`` driven alike.
   Capture with ``scan_en`` at 0 at 140 MHz, with ``axi_aclk`` at half that rate.
#. To leave scan mode, stop ``clk`` and ``axi_aclk``, then write 0 to SCAN_MODE or
   assert ``trst_n``.
#. Reset the core and the register file through ``rst_n`` and ``axi_aresetn``
   before functional use, because the patterns leave every register in an arbitrary
   state.

Outside the scan modes ``scan_en`` and ``scan_in[7:0]`` must be held at 0, since the
functional and MBIST timing assumes them constant. ``scan_out[7:0]`` is 0 outside scan
mode. The registers at the SRAM read pins capture unknown values in capture, and the
patterns must mask them. The scan-chain definition lists, for each of the eight
chains, its registers and lockup latches in shift order.

5 Pins
======

Signal pins lie on three edges, as listed below. The north edge carries no signal.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Edge
     - Pins
     - Layer
     - Ports
   * - West
     - 87
     - Metal3
     - ``dsp_*`` in a window from 200 um to 10 um below the despread-bank stack,
       ``path_*`` beside the strip of the pulse-table stack
   * - East
     - 47
     - Metal3
     - ``wgt_*`` beside the strip of the weight-bank stack
   * - South
     - 132
     - Metal2
     - ``clk`` within 20 um of the axis of the channel between the covariance banks
       and ``rst_n`` within 60 um of it, and ``axi_aclk``, ``axi_aresetn``,
       ``s_axi_*``, the TAP and scan along the rest of the edge

The exact pin positions are in the hand-off LEF. The port budgets of section 6.3 of
the specification count from the mean clock arrival at the block's registers. They
are listed below. The backward signal of each stream has the budget of
its forward signals.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Ports
     - Clock
     - Budget inside the block, of the period
   * - ``dsp_*``
     - ``clk``
     - 2.9 ns in and out of 7.14 ns
   * - ``path_*``
     - ``clk``
     - 3.9 ns in and out of 7.14 ns
   * - ``wgt_*``
     - ``clk``
     - 2.5 ns in and out of 7.14 ns
   * - ``s_axi_*``, ``axi_aresetn``
     - ``axi_aclk``
     - 6.4 ns in and out of 14.28 ns
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 20 ns in and out of 50 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 20 ns in and out of 40 ns in shift

The block's constraints assume inputs driven by ``sg13g2_buf_4``, clocks by
``sg13g2_buf_8``, and 20 fF on each output.

6 Supply
========

VDD and VSS each have six pins on TopMetal2, three on the north edge and three on the
south edge. Each pin is 20 um long on a 10 um wide edge strap, at the strap's west
end, middle and east end. VDD and VSS run on separate straps 4 um apart. The chip's
grid must connect to all twelve pins.

The block's static IR drop is held to 1.6% of the supply at its own peak power
(back-to-back updates or a full MBIST run, whichever draws more), which is 2% at 1.25
times that power. The figure is measured from the block's supply pins, so the drop of
the chip's grid up to those pins adds to it and must come from the chip's share.

7 Hand-off views
================

The block is handed over in the views listed below, all built by the project's
Makefile from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - full layout, SRAM macros merged
   * - LEF
     - abstract with pins, obstructions and the supply pins
   * - Liberty
     - interface timing at the slow (1.08 V, 125 C) and fast (1.32 V) corners
   * - Netlist
     - Verilog of the routed design, scan chains stitched
   * - SPEF
     - extracted parasitics of the routed design, one file a corner
   * - SDC
     - one file for each mode: ``func``, ``shift``, ``capture`` and ``mbist``
   * - Scan-chain definition
     - the eight chains with their registers and lockup latches in shift order

8 Estimates
===========

Some figures rest on models that are not exact, and are marked as estimates wherever
they are reported. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - Power and static IR drop
     - SRAMs represented by their abstract and their Liberty power, so the drop
       inside a macro is not included
   * - SRAM timing
     - the macros' own Liberty views at the slow and fast corners, with no
       extraction inside a macro
   * - Cell count
     - the synthesized netlist (specification, section 1), before the cells that
       timing repair, the clock tree and hold repair add in the layout
   * - Clock insertion delay and skew
     - placement parasitics, until the sign-off timing of the routed database
