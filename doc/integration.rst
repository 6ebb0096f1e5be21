.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration
.. ---------------------------------------------------------------------------

===============================
Ataraxy-GRK integration notes
===============================

1 Block
=======

Ataraxy-GRK is delivered as one flat hard block, ``grk_top``, in IHP SG13G2, with a
die of 2,407.04 x 1,724.78 um. It takes despreads and path records on its west
edge, returns the weights on its east edge, and has the register port, the TAP and
the scan ports on its south edge. The north edge carries no signal. Its function is
given in the Ataraxy-GRK specification, and its ports, registers and ordering rules
in the Ataraxy-GRK interface. These notes give what the chip must provide and
respect around the block.

The block is delivered as release 1.4, layout run 44 of the RTL of commit 18d1ef6,
in which Test-Logic-Reset reached through ``tms`` clears the MBIST request and the
scan-mode flop, and the MBIST result changes only at the end of a run. It holds 93
clusters of spare cells in its base layers, so that a later change of function can
be made in metal alone (section 10). Release 1.4 is a new layout: its die is 2,411.36
x 1,728.56 um, 4.32 um wider and 3.78 um higher than that of releases 1.2 and 1.3,
and its pins keep their order and edges but moved with the die (section 4), so the
chip's floorplan must take the new abstract. The workload draws 56.00 mW (section
6). The figures come from the release run of commit 42cd654, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout, which rebuilt the block, wrote the
views and signed release 1.4 off with ``SIGNOFF PASS grk: 30 passed``, unless
another source is named. Its figures and final DEF equal those of the whole sign-off
run of commit 064eefe (run record "TAP and MBIST status repair, scan checks and
release 1.4", section 7). The project's own checks of the layout passed as well
(section 8.5). Section 9 lists
what the figures leave open.

2 Views and corners
===================

``make handoff`` writes the views from the final database into
``build/grk/handoff/``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Content
   * - Layout
     - ``grk.gds``
     - full layout with the 14 SRAM macros merged
   * - Abstract
     - ``grk.lef``
     - outline, 268 pins, an obstruction over the whole die on all layers from
       Metal1 to TopMetal1, and on TopMetal2 the same obstruction with the twelve
       supply pins cut out of it
   * - Timing models
     - ``lib/grk_slow.lib``, ``lib/grk_typ.lib``, ``lib/grk_fast.lib``
     - interface timing of the func mode, one model a corner
   * - Netlist
     - ``grk.v``
     - Verilog of the routed design with the scan chains stitched and the nine
       antenna diodes, without fillers or supply connections
   * - Parasitics
     - ``spef/grk_slow.spef``, ``spef/grk_typ.spef``, ``spef/grk_fast.spef``
     - extracted parasitics of the routed design, one file a corner
   * - Constraints
     - ``sdc/grk_func.sdc``, ``sdc/grk_shift.sdc``, ``sdc/grk_capture.sdc``,
       ``sdc/grk_mbist.sdc``
     - one file a mode, each complete in itself (section 3)
   * - Scan chains
     - ``grk_scan_chains.def``
     - the eight chains in shift order (section 8.1)

The corners are listed below. Sign-off timed setup and hold at all three corners in
all modes, and the last column gives the check that each corner limits. The kit has
no fast view of the SRAM macros at -40 C, so the fast corner combines cells at -40 C
with macros at -55 C, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Corner
     - Standard cells
     - SRAM macros
     - Limiting check
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup, clock insertion delay
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - power and static IR drop
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold

The parasitics are extracted once with the kit's rules, which hold the nominal
process only. The slow and fast files carry its capacitance times 1.12 and 0.88 and
its resistance unchanged, as the sign-off extraction does. The parasitics name the
pins of the antenna diodes, so the netlist keeps the diodes. Each timing model was
written from the delivered func constraints and its corner's parasitics, without the
assumed port drivers, so the chip's drivers set the slews at the inputs. The scan
ports are held constant in that mode and carry no timing arc in the models. Analyses
of the shift, capture and mbist modes therefore read the netlist, the parasitics and
the mode's constraint file.

3 Constraints
=============

3.1 Modes
---------

Each mode has one constraint file that creates all clocks and holds the case
analysis, the port environment, the budgets and the exceptions of that mode. It
sources no other file. A mode is analysed alone, in a separate session or scene,
because the four files create the same clocks with different periods. The modes are
listed below with the values held by case analysis and the chip-level analysis each
one serves.

.. list-table::
   :header-rows: 1
   :widths: 11 22 39 28

   * - Mode
     - Clocks (ns)
     - Held by case analysis
     - Chip-level analysis
   * - ``func``
     - ``clk`` 7.14, ``axi_aclk`` 14.28, ``tck`` 50
     - scan mode 0, ``scan_en`` and ``scan_in`` 0, ``*_BIST_EN`` and
       ``*_BIST_MEN`` of all macros 0
     - functional operation
   * - ``shift``
     - ``clk`` and ``axi_aclk`` 40 with the same edges, ``tck`` 50
     - scan mode 1, ``scan_en`` free
     - scan shift at 25 MHz
   * - ``capture``
     - ``clk`` 7.14, ``axi_aclk`` 14.28, ``tck`` 50
     - scan mode 1, ``scan_en`` and ``scan_in`` 0
     - scan capture at 140 MHz
   * - ``mbist``
     - ``clk`` 7.14, ``axi_aclk`` 14.28, ``tck`` 50
     - scan mode 0, ``scan_en`` and ``scan_in`` 0, ``A_MEN`` and ``B_MEN`` of
       all macros 0
     - MBIST run through the TAP

Scan mode is held on the output of the TAP's scan-mode register
(``u_tap.scan_mode``), and the macro enables on the pins of the 14 macros. These
pins lie inside the block, so the case analysis acts only where the block's netlist
is read. In shift ``scan_en`` is left free, so the shift and the capture paths are
both timed at 40 ns.

3.2 Clocks at the boundary
--------------------------

The block has three clock pins, listed below with the mean clock arrival at the
block's port registers, from the pin to the register clock pins, at each corner.
The arrivals are those of the sign-off clocks check in the release run of commit
42cd654, and all modes give the same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 12 12 12

   * - Pin
     - Period, func
     - Relation
     - slow
     - typ
     - fast
   * - ``clk``
     - 7.14 ns
     - reference
     - 1.719 ns
     - 1.112 ns
     - 0.767 ns
   * - ``axi_aclk``
     - 14.28 ns
     - ``clk`` divided by 2, rising edges aligned at the pins
     - 1.751 ns
     - 1.111 ns
     - 0.757 ns
   * - ``tck``
     - 50 ns
     - asynchronous to both
     - 0.331 ns
     - 0.227 ns
     - 0.167 ns

``axi_aclk`` is declared as a clock generated from the ``clk`` pin at the
``axi_aclk`` pin, divided by 2 with no offset. All paths between the register file
and the core are timed as synchronous paths, with no synchronizer, so the chip must
deliver the two clocks with each rising edge of ``axi_aclk`` on a rising edge of
``clk`` at the pins. Sign-off times these paths with no offset between the pins. The
setup and hold reports of the release run of commit 42cd654 list the worst
paths of each path group in every mode and corner. In the
func, capture and mbist modes no path between ``clk`` and ``axi_aclk`` is among
them. The offset that the block tolerates is therefore not available from sign-off,
and these notes give no figure for it. The chip must time the crossing paths with
its actual offset between the pins, from the delivered netlist, parasitics and func
constraints (section 2), for example as a source latency of ``axi_aclk``. The timing
models cannot be used for this, because the crossing paths lie inside the block. In
shift the tester drives ``clk`` and ``axi_aclk`` alike at 40 ns with the same edges,
so the chip's divider must be bypassed or both pins driven from the tester.

The core clock tree's largest insertion delay and its skew, over every sink of
``clk`` (8,630 registers, 275 lockup latches and 18 macro clock pins), are listed
below for each mode at the slow corner, with the late derate. ``make
clock-insertion`` measured them on the delivered DEF and slow SPEF, which come from
sign-off's extraction, against the specification's 3.0 ns and 0.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Mode
     - Insertion delay
     - Skew
     - Latest and earliest sink
   * - ``func``
     - 1.910 ns
     - 0.324 ns
     - the read-enable register of ingest bank 0's MBIST collar, the clock pin of
       covariance bank 2 (1.585 ns)
   * - ``shift``
     - 1.910 ns
     - 0.324 ns
     - the same
   * - ``capture``
     - 1.910 ns
     - 0.324 ns
     - the same
   * - ``mbist``
     - 1.910 ns
     - 0.324 ns
     - the same

No mode's case analysis cuts the tree, so the four modes agree. The macro clock pins
arrive earliest, and over registers and latches alone the skew of the mid arrivals
is 0.22 ns. The despreader and the combiner must be balanced to the ``clk`` arrival of the first
table, the mean at the port registers, because the port budgets count from it.

3.3 Port budgets
----------------

Each budget is the external delay, the part of the period that the adjacent block
takes outside the block's pins. It counts from the clock arrival at the block's port
registers (section 3.2). The constraint file gives it as the clock pin of one
register or latch a clock, taken on the final layout as the one whose arrival lies
nearest the mean at every corner, and names that pin as the reference pin of each
delay. The minimum delays are 0, and the backward signal of each stream has the
budget of its forward signals. The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Modes
   * - ``dsp_*``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
     - all
   * - ``path_*``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - all
   * - ``wgt_*``
     - ``clk``
     - 2.5 ns
     - 2.5 ns
     - all
   * - ``s_axi_*``, ``axi_aresetn``
     - ``axi_aclk``
     - 6.4 ns
     - 6.4 ns
     - all
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 20 ns
     - 20 ns
     - all
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - ``clk``
     - 20 ns
     - 20 ns
     - shift, capture

At the slow corner, for example, a despread must reach its pin within
1.720 + 2.9 = 4.620 ns of the ``clk`` edge at the ``clk`` pin. ``tdo`` changes on the
falling edge of ``tck``.

The exceptions are listed below, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Paths
     - Exception
     - Reason
   * - from ``rst_n``
     - maximum delay 7.14 ns, no hold check
     - asynchronous input to the core reset synchronizer, and in the scan modes
       to the register resets through the bypass
   * - between ``tck`` and ``clk``, both ways
     - maximum delay 7.14 ns, no hold check
     - two-flop synchronizers for the MBIST request and done, with the result held
       while done is high
   * - to ``scan_out*`` in capture
     - multicycle of 5 core periods for setup and 4 for hold
     - the tester strobes ``scan_out`` only in shift, at least one 40 ns shift
       period after the capture pulse
   * - from the TAP's scan-mode register into ``clk`` and ``axi_aclk``, in the
       flow's constraints only
     - false path
     - scan mode changes only while the clocks are stopped, and every mode of
       sign-off holds it constant

3.4 Environment
---------------

All clocks have an uncertainty of 0.21 ns for setup and 0.05 ns for hold. Cell and
net delays are derated by 5%, late and early. The clock pins are assumed to be
driven by ``sg13g2_buf_8``, all other inputs by ``sg13g2_buf_4``, and each output
to drive 20 fF. A chip driver weaker than these, or a larger load, must be checked
in the chip's analysis of the boundary paths.

4 Pins and keep-outs
====================

The abstract has 268 pins. They are the 266 signal pins listed below, and VDD and
VSS with six shapes each (section 5). Positions are pin centres along the edge, in
um from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 40 32

   * - Edge
     - Layer
     - Pins
     - Ports
     - Position
   * - West
     - Metal3
     - 37
     - ``dsp_*``
     - y 1,056.3 to 1,086.5
   * - West
     - Metal3
     - 50
     - ``path_*``
     - y 244.9 to 304.5
   * - East
     - Metal3
     - 47
     - ``wgt_*``
     - y 190.3 to 228.9
   * - South
     - Metal2
     - 1
     - ``rst_n``
     - x 1,604.6
   * - South
     - Metal2
     - 1
     - ``clk``
     - x 1,644.0
   * - South
     - Metal2
     - 92
     - ``axi_aclk``, ``axi_aresetn`` and all ``s_axi_*`` ports but
       ``s_axi_wdata[31:16]``
     - x 703.2 to 999.8
   * - South
     - Metal2
     - 16
     - ``s_axi_wdata[31:16]``, not read by the block
     - x 2.4 to 11.0 (bits 16 to 25), x 2,391.8 to 2,396.6 (bits 26 to 31)
   * - South
     - Metal2
     - 5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - x 817.4 to 842.4
   * - South
     - Metal2
     - 1
     - ``scan_en``
     - x 170.4
   * - South
     - Metal2
     - 8
     - ``scan_out[7:0]``
     - x 887.5 to 1,207.2
   * - South
     - Metal2
     - 8
     - ``scan_in[7:0]``
     - x 2,397.6 to 2,404.3

Each signal pin is a rectangle of 0.20 x 0.72 um on Metal2 or 0.72 x 0.20 um on
Metal3 that touches the die edge. Pin centres are at least 0.96 um apart on the
south edge and 0.84 um apart on the west and east edges. The final DEF holds the
same 268 pins in the same places.

The abstract obstructs all layers from Metal1 to TopMetal1 over the whole die, and
TopMetal2 over the whole die but the twelve supply pins, so the chip routes nothing
across the block and reaches the signal and supply pins only at the die edge. The block needs no halo outside its outline. Its rows lie 10 um inside each edge,
on the site and row grid, and the margin between them and the die edge holds signal
wires and the supply edge straps of section 5. The die of release 1.4 is 2,411.36 x
1,728.56 um, 4.32 um wider and 3.78 um higher than that of releases 1.2 and 1.3
(2,407.04 x 1,724.78 um), since the outline follows the synthesized netlist.

5 Supply
========

5.1 Supply pins
---------------

VDD and VSS each have six pins on TopMetal2, the top layer, three on the north edge
and three on the south edge. Every pin is a rectangle 20 um along the edge that
starts at the die edge and reaches across its rail's edge strap, so the chip's
TopMetal2 straps meet the pins at the die edge. The edge straps, 10 um wide and
5.0 um apart, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Net
     - Edge
     - Strap, y (um)
     - Strap, x (um)
   * - VDD
     - south
     - 8.34 to 18.34
     - 84.58 to 1,204.68 and 1,234.68 to 2,354.78
   * - VSS
     - south
     - 23.34 to 33.34
     - 46.78 to 2,392.58
   * - VSS
     - north
     - 1,679.34 to 1,689.34
     - 46.78 to 2,392.58
   * - VDD
     - north
     - 1,694.34 to 1,704.34
     - 84.58 to 1,204.68 and 1,234.68 to 2,354.78

The VDD straps lie nearer the die edge than the VSS straps on both edges. Each VDD
strap is cut from x = 1,204.68 to 1,234.68 um, and a 20 um VSS finger runs from the
VSS strap through the cut to the die edge. Both halves of a VDD strap are joined to
the grid by the TopMetal1 straps under them. The twelve pins are listed below. The
north and south pins of a rail lie at the same x. The abstract and the final DEF
hold the same shapes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 24 26

   * - Net
     - Pin
     - x (um)
     - y, south edge (um)
     - y, north edge (um)
   * - VDD
     - west
     - 84.58 to 104.58
     - 0 to 18.34
     - 1,694.34 to 1,724.78
   * - VDD
     - middle, west of the cut
     - 1,184.68 to 1,204.68
     - 0 to 18.34
     - 1,694.34 to 1,724.78
   * - VDD
     - east
     - 2,334.78 to 2,354.78
     - 0 to 18.34
     - 1,694.34 to 1,724.78
   * - VSS
     - west
     - 46.78 to 66.78
     - 0 to 33.34
     - 1,679.34 to 1,724.78
   * - VSS
     - middle, the finger
     - 1,209.68 to 1,229.68
     - 0 to 33.34
     - 1,679.34 to 1,724.78
   * - VSS
     - east
     - 2,372.58 to 2,392.58
     - 0 to 33.34
     - 1,679.34 to 1,724.78

Pins of the two rails are at least 5.0 um apart on TopMetal2, the kit's recommended
space for wide lines. The chip's straps that meet the pins must keep the same space
from the other rail's pins, for example at the middle of each edge, where the VDD
pin and the VSS finger are 5.0 um apart. ``make reach`` reads the handed-off
abstract and finds all twelve pins reachable from outside the die on TopMetal2. The
chip's grid must connect all twelve, since the drop figures of section 5.2 hold only
with every pin fed.

5.2 IR-drop budget
------------------

The limit is a static drop of 2% of the supply per rail at 1.25 times the higher
power of back-to-back updates and a full MBIST run. The drop inside the block and that
of the chip's grid up to the block's pins add, and the chip's grid gets what the
block leaves. The workload draws more than MBIST (section 6) and sets the budget,
which is given below for the 1.20 V supply.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Rail
     - Block, at 56.00 mW
     - Block, at 1.25 times
     - Left for the chip's grid
   * - VDD
     - 0.61% (7.29 mV)
     - 0.76% (9.11 mV)
     - 1.24% (14.89 mV)
   * - VSS
     - 0.50% (5.96 mV)
     - 0.62% (7.45 mV)
     - 1.38% (16.55 mV)

The measured drops come from the static IR check of the release run, at the
workload's power, with each rail held at its ideal voltage over its six pin shapes
at the die edge. The other columns scale them by 1.25, since the drop is
proportional to the power. At 1.25 times the workload the block draws about 58 mA
(70.0 mW at 1.20 V) through each rail. Release 1.1 dropped 0.71% on VDD and 0.56%
on VSS at 64.44 mW.

6 Power
=======

The power of the two runs that the supply must carry is listed below, at the typical
corner with the activity of each run, with the workload of release 1.1 beside it.
The workload figures are those of the sign-off power and static IR checks in the
release run of commit 42cd654, whose total matches the one recorded in
``runs/signoff.csv``. The MBIST figures are those of
``make mbist-power`` in that run, which runs the same two checks with the MBIST
workload in the mbist mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Workload
     - MBIST
     - Workload, release 1.1
   * - Total power
     - 56.00 mW
     - 39.10 mW
     - 64.44 mW
   * - Clock network
     - 12.28 mW
     - 8.27 mW
     - 15.30 mW
   * - Registers and latches
     - 28.00 mW
     - 14.86 mW
     - 33.22 mW
   * - Combinational cells
     - 9.57 mW
     - 1.43 mW
     - 9.78 mW
   * - SRAM macros, from their Liberty power
     - 6.15 mW
     - 14.54 mW
     - 6.15 mW
   * - Static drop, VDD
     - 0.61%
     - 0.42%
     - 0.71%
   * - Static drop, VSS
     - 0.50%
     - 0.33%
     - 0.56%

The workload run (``test=workload``) holds two back-to-back updates of both carriers
in the func mode, and the MBIST run (``test=mbist``) a full March C- run over the TAP
in the mbist mode. Both figures are estimates. The activity comes from a simulation
without cell delays, so glitch power is left out, and each SRAM is represented by
its Liberty power and its abstract, so the drop inside a macro is not included. The
clock gates open only while their registers load, so a workload with
more traffic than two back-to-back updates draws more; ``make power-breakdown``
gives the load fraction of every enable group.

7 Resets
========

Each clock domain has a separate reset pin, and each can be asserted and released alone
and in any order. The table below gives what each does, from the Ataraxy-GRK
specification, section 7, and the Ataraxy-GRK interface, section 2.

.. list-table::
   :header-rows: 1
   :widths: 13 19 36 32

   * - Pin
     - Minimum pulse
     - In the block
     - At the ports
   * - ``rst_n``
     - 4 ``clk`` cycles, ``clk`` running
     - Resets the core two ``clk`` cycles after the pin falls, and releases it two
       cycles after the pin rises. Loses the update in progress, the pending
       parameter set, the slot history, both weight banks, the sticky status bits,
       the counters and the MBIST result, and aborts an MBIST run. The pulse table
       and the register file keep their contents.
     - ``dsp_ready``, ``path_ready`` and ``wgt_valid`` are 0 while the core is in
       reset. STATUS shows ``core_in_reset``, and a table write waits for the end
       of the reset.
   * - ``axi_aresetn``
     - 2 ``axi_aclk`` cycles, ``axi_aclk`` running
     - Resets the register file two ``axi_aclk`` cycles after the pin falls, and
       releases it two cycles after the pin rises. CTRL and CLAMP_FLOOR return to
       their reset values. An update in progress completes. Status, counters and
       the MBIST result are kept.
     - All AXI ready and valid outputs are 0 from the first cycle of the reset,
       since these outputs follow the pin itself.
   * - ``trst_n``
     - one ``tck`` period
     - Resets the TAP at once and releases it without a synchronizer. Withdraws
       the MBIST request, which aborts a run, and clears the scan-mode register.
     - ``tdo`` is 0.

The scan-mode register has no other reset, so ``trst_n`` must be asserted at
power-up before the block is used. A transfer offered in the first cycle after a
reset ends waits for its ready, and nothing is lost. In scan mode both reset
synchronizers are bypassed and the pins drive the register resets directly
(section 8.2).

8 Test
======

8.1 Scan chains
---------------

All registers outside the TAP and the spare clusters (section 10) are scan
registers (``sg13g2_sdfrbpq``), and they form eight chains with one ``scan_en``,
from ``scan_in[c]`` to ``scan_out[c]``. ``scan_out[c]`` is the last element of chain c ANDed with scan
mode, so it is 0 outside scan mode. A lockup latch (``sg13g2_dllrq_1``) sits wherever
a chain passes from one clock or clock branch to another. It adds no shift cycle.
The chains of layout run 44 (release 1.4) are listed below, counted from
``grk_scan_chains.def``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Chain
     - Registers
     - Lockup latches
     - Registers at SRAM read pins
   * - 0
     - 1,093
     - 54
     - 0
   * - 1
     - 1,093
     - 23
     - 237
   * - 2
     - 1,093
     - 75
     - 55
   * - 3
     - 1,092
     - 10
     - 16
   * - 4
     - 1,093
     - 50
     - 296
   * - 5
     - 1,093
     - 41
     - 0
   * - 6
     - 1,092
     - 13
     - 49
   * - 7
     - 1,092
     - 10
     - 19
   * - Total
     - 8,741
     - 276
     - 672

The definition is a DEF ``SCANCHAINS`` section with one ``ORDERED`` list a chain, in
shift order from ``START PIN scan_in[c]`` to ``STOP PIN scan_out[c]``. Registers are
listed with their scan input (``IN SCD``) and latches with their data input
(``IN D``), both with ``OUT Q``. A full load or unload takes 1,093 shift cycles.

8.2 Scan procedure
------------------

The tester applies the steps below. The scan simulation of the final netlist
follows them.

#. Release ``trst_n``, ``rst_n`` and ``axi_aresetn`` with all three clocks running,
   then stop ``clk`` and ``axi_aclk``.
#. Through the TAP, select SCAN_MODE, shift a 1 into its data register and pass
   Update-DR (Ataraxy-GRK interface, section 8). Scan mode changes only while
   ``clk`` is stopped.
#. Hold ``rst_n`` and ``axi_aresetn`` high, because in scan mode they drive the
   register resets directly. A ``rst_n`` pulse clears the core registers but leaves
   scan mode set.
#. Shift with ``scan_en`` at 1 at 40 ns, with ``clk`` and ``axi_aclk`` driven alike.
   ``scan_in`` changes at the falling edge, and ``scan_out`` is strobed before the
   next rising edge.
#. Set ``scan_en`` to 0 one shift period ahead of the capture pulses. Give the
   launch and capture pulses at 7.14 ns, with ``axi_aclk`` at half that rate, so
   the first pulse falls on both clocks and the second on ``clk`` alone.
#. Raise ``scan_en`` and unload. Each strobe of ``scan_out`` must come at least
   five core periods (35.7 ns) after the last capture edge.
#. To leave scan mode, stop ``clk`` and ``axi_aclk``, then write 0 to SCAN_MODE or
   take the TAP to Test-Logic-Reset (``trst_n``, or ``tms`` at 1 on five ``tck``
   edges). Reset the core and the register file through ``rst_n`` and
   ``axi_aresetn`` before functional use, since the patterns leave the registers
   in an arbitrary state.

Outside the scan modes ``scan_en`` and ``scan_in[7:0]`` must be held at 0, because
the func and mbist constraints hold them constant.

8.3 Unknown values to mask
--------------------------

Scan mode disables all SRAM ports, and a disabled macro holds the output of its last
read, which is unknown to the tester. The 672 registers at the SRAM read pins capture
these outputs at each capture pulse. They are named ``*.u_port.rdata[i]``,
``*.u_port_a.rdata[i]`` and ``*.u_port_b.rdata[i]`` in the definition, and the
tester must mask their bits in the unload. With more than one capture pulse the
unknown values reach the logic that these registers feed, so the pattern generator
must model all macro read outputs as unknown sources. Chain 6 ends on such a
register, ``u_ingest.g_bank[3].u_sram.u_port.rdata[46]``, so the first bit unloaded
from chain 6 after a capture is unknown as well.

8.4 MBIST
---------

One controller runs March C- through the BIST port of each macro at 140 MHz, with
``axi_aclk`` at 70 MHz and ``tck`` at up to 20 MHz. A run is started and read as
below, with the instructions and register fields of Ataraxy-GRK interface,
sections 7 and 8.

#. Through the TAP, write 1 to MBIST_START. The run starts once no update runs and
   both weight banks have been streamed out. ``dsp_ready``, ``path_ready`` and
   ``wgt_valid`` are 0 during the run.
#. Poll done in MBIST_STATUS, through the TAP or the register port (offset 0x01C).
#. Read pass, fail and the first failing macro from the same register.
#. Write 0 to MBIST_START to withdraw the request. A finished run is not repeated
   until then.
#. Reload the pulse table and set CTRL.table_valid before the next update, because
   the run clears the table's valid flag and the slot history.

A ``trst_n``, Test-Logic-Reset through ``tms`` or a 0 written to MBIST_START aborts
a run in progress, and so does a ``rst_n``. A request still at 1 when the core leaves
reset starts a new run. A run took 5,150 core cycles in the testbench on the RTL and 5,154 in the
MBIST simulation of the final netlist (section 8.5), both in the release run of
commit 42cd654. The count runs from the TAP write to the
first register read that shows done, against a limit of 20,000.

8.5 Netlist simulations
-----------------------

The simulations below ran in ``make checks`` of the release run of commit 42cd654,
after the sign-off command had ended. Each one runs
the netlist written from the final database, with the scan chains stitched, on the
kit's functional cell models without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Simulation
     - Result
   * - Scan shift, capture and exit (``make scan-sim``)
     - pass, chains of 1,093 and 1,092 registers, 17,630 bits compared, ``rst_n``
       pulsed in mid-test, capture checked at 5,481 strobes with the first 40 ns
       (5.6 core periods) after the capture edge, one unknown chain end, at the
       SRAM read register that ends chain 6 (the only place where the bench allows
       one), and scan mode left through the TAP with the scan-mode register read
       back as 0
   * - MBIST and TAP (``make mbist-sim``)
     - pass, 38 checks, all macros pass, MBIST in 5,154 core cycles, status read
       over the TAP and the register port

The pass lines of the two logs are quoted below.

.. code-block:: text

   scan-sim: SRAM read pin at the end of chain 6 u_ingest.g_bank\[3\].u_sram.u_port.rdata\[46\]$_DFF_P_ u_ingest.g_bank\[3\].u_sram.u_macro/A_DOUT[46]
   scan-sim: capture PASS, 8 chains, first strobe 40.00 ns (5.60 core periods) after capture, 5481 strobes checked, 1 chain ends changed by the capture edge, 1 unknown at SRAM read pins
   scan-sim: exit PASS, scan mode reads back 0 and scan_out is 0
   scan-sim: PASS, chains of 1093/1093/1093/1092/1093/1093/1092/1092 registers, 17630 bits compared, rst_n pulsed in mid-test
   mbist-sim: mbist_cycles 5154, from the MBIST_START update to the first read showing done
   mbist-sim: PASS, all macros pass, 38 checks, MBIST in 5154 cycles

9 Estimates and open points
===========================

The points below limit what the figures of these notes show.

* Power and IR drop are estimates (section 6).
* The offset between ``clk`` and ``axi_aclk`` that the block tolerates is not
  available from sign-off, and the chip must time the crossing paths itself
  (section 3.2).
* SRAM timing comes from the macros' Liberty views, with no extraction inside a
  macro.
* The layout holds no metal fill, and sign-off did not check density. A fill drawn
  later must keep clear of the supply pins and of their paths to the die edge. The
  sign-off run's DRC uses the kit's main deck, and the kit's extra rule decks are not
  part of the sign-off run (run record "Extra rule decks of DRC"). On this layout
  decks 0, 1, 2, 3 and 5 found no marker, and deck 4 (latch-up LU.c and LU.c1) had
  not ended after 4.8 hours and has no result (run record "Power recovery and
  release 1.2", section 8).
* The kit's main deck does not report its recommended space TM2.bR between two wide
  TopMetal2 lines, so the 5.0 um between the rails at the edge straps and pins rests
  on the power-grid script's own check (run record "Power recovery and release
  1.2", section 5).
* The weight port carries whatever the flip-flops power up with until the core
  reset, which asserts through the two-flop synchronizer, reaches it: for the first
  two ``clk`` edges with ``rst_n`` low, ``wgt_valid`` may be 1. The chip's combiner
  must ignore ``wgt_*`` while ``rst_n`` is low. The testbench's weight consumer
  keeps this contract: it holds ``wgt_ready`` low and takes no weight while
  ``rst_n`` is low (run record "Power recovery and release 1.2", section 9).

10 Spare cells and metal-only changes
=====================================

10.1 Clusters
-------------

From release 1.3 the block holds 93 clusters of spare cells in its base layers,
1,860 spares and 558 tie cells, whose mix, grid and bounds are given in the
specification, section 10.4. Every standard cell lies within 250 um, in x plus y, of
a cluster's centre, and the ingest logic, the weight stack, the control block and the
lane band each have a cluster within 100 um of their ports. Every spare input but
the diode's is tied low by the cluster's own ``sg13g2_tielo`` cells, every output is
free, and no spare is on a scan chain or a clock net. The spares have no function,
and they are in the final, hand-off and LVS netlists. The spare registers, latch and
clock gate are not on a chain and not on the clock tree.

.. include:: spare_clusters.rst

10.2 Metal-only change procedure
--------------------------------

A change of function after release 1.4 starts from the routed database of the
release commit, which a rebuild gives again byte for byte (its DEF's SHA-256 is in
the run record "TAP and MBIST status repair, scan checks and release 1.4"). It proceeds as follows.

1. The new logic is mapped onto spares of the nearest cluster, within the 250 um
   bound. A new register takes a spare ``sg13g2_sdfrbpq_1``. Where it joins a chain
   at a change of clock branch, the cluster's ``sg13g2_dllrq_1`` is its lockup latch,
   and a hold miss takes the ``sg13g2_dlygate4sd3_1``.
2. Only wires and vias change. Each used input is taken off its tie net and
   connected to its new net, and each used output is connected to its loads. No cell
   is added, removed, moved or resized, and the tie cells stay in place.
3. A long new connection to a small input can break the antenna rules, and the
   change cannot add a diode. The connection then takes the cluster's
   ``sg13g2_antennanp`` on the gate's net, or hops up a layer next to the gate.
4. The router runs incrementally on the changed nets only: global routing from the
   routed database, the new connections, removal of the old wires of every changed
   net, then detailed routing and antenna repair.
5. The change's own sign-off configuration has a ``[frozen]`` table whose start is
   the database of release 1.4 and which keeps the base layers, the placement and
   the ports (pins, pin order and outline). The used spares are named in its
   exceptions with the reason.
6. The hand-off views (GDS, netlist, Liberty, SPEF, SDC and LEF) are written again
   from the changed database, and the change's record lists the spares that it
   used, since the spare check reports them as connected. The flow's scripts leave
   cells named ``spare_*`` out, so a used spare register or clock gate must be
   checked by the change itself, on its chain and its clock.

