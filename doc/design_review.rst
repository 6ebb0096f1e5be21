.. ---------------------------------------------------------------------------
.. design_review.rst
.. Plan review findings and their coverage
.. ---------------------------------------------------------------------------

=============================
Ataraxy-GRK design review
=============================

1 Findings
==========

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was changed as the fix
column says. The last column names the bench run (``+test=NAME`` of the top-level
testbench), the sign-off check or the flow run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The block exponent was applied after the 17 outer products had been summed,
       so a carrier 24 dB below the other kept one or two significant bits and its
       pivots fell to 0 to 2 LSB.
     - serious
     - Record intake sets each carrier's exponent from the gain and noise bound and
       scales gains and noise before any vector is built. A normalising shift by the
       largest diagonal's leading zeros is applied on the factorization reads.
     - ``test=imbalance`` (24 dB and 36 dB carriers, six coherent full-scale paths)
   * - DR2
     - Ingest and its banks were clock-gated between updates, so despreads arriving
       outside an update were lost or stalled.
     - serious
     - The ingest banks' clocks follow despread activity, and despreads are taken
       at all times outside reset and MBIST.
     - ``test=workload`` (despreads continue across idle time and updates)
   * - DR3
     - Nothing wrote the pulse table, so after power-up or MBIST every vector was
       zero and D_0 was 0.
     - minor
     - A register-port window writes both table copies. An update without a valid
       table is refused, and MBIST clears the valid bit.
     - ``test=axi`` (update refused without table; MBIST then update refused)
   * - DR4
     - Scan mode reached the core through synchronizer flops on the chains, so the
       first shift edge or a core reset turned it off.
     - serious
     - The test multiplexers are driven from the TAP's scan-mode flop, reset only by
       ``trst_n`` and timed as a static signal.
     - Scan shift simulation through every chain with ``rst_n`` pulsed mid-test, run
       on the placed netlist; on the final netlist not yet run
   * - DR5
     - MBIST could start mid-update, and ``BIST_EN`` could change while ``MEN`` was 1,
       also on an abort.
     - serious
     - MBIST is granted only between updates, the stream ports are held, and
       ``BIST_EN`` changes only with both enables at 0 for a cycle on each side, on
       start, end and abort.
     - ``test=mbist_abort`` with the enable-rule assertion in every macro model
   * - DR6
     - Zero or negative pivots were reachable and the reciprocal had no defined
       result for them.
     - serious
     - Pivots are clamped to a programmable floor in the pivot unit's input stage,
       with a sticky bit and a count. Absent fingers get a unit diagonal.
     - ``test=clamp`` (zero noise, rank deficient, ill conditioned; clamp count)
   * - DR7
     - Early records overwrote parameters in use, and a stopped weight consumer left
       no free bank.
     - serious
     - ``path_ready`` stays low until the pulse builder has read the last parameter,
       and an update starts only with a free weight bank.
     - ``test=stress`` (early records, consumer stopped for several updates)
   * - DR8
     - A synchronized ``trst_n`` kept the TAP in reset for two TMS edges.
     - serious
     - The TAP is reset asynchronously with no synchronizer, and ``trst_n`` is
       timed as a TAP input.
     - ``test=tap`` (access from the first ``tck`` edge after release)
   * - DR9
     - A second MBIST run could report the first run's done flag.
     - minor
     - The TAP's copy of done is cleared when a start is written, until the core's
       done has been seen low.
     - ``test=mbist_fault`` (two runs, the second with an injected fault)
   * - DR10
     - The lane band's only south exit was a 68 um gap for about 250 nets.
     - serious
     - A corridor of at least 60 um runs under C2 and C3, with the vector and weight
       stacks side by side below it. Each channel's tracks are checked against its
       nets.
     - Channel count of run 4, after which the vector stack moved to widen the gap
       to 264.5 um (First placements, section 4); global routing of run 18 without
       overflow (Routing, section 4); the floorplan check in CI
   * - DR11
     - The 3.0 ns insertion cap had no budget.
     - serious
     - The clock pin sits under the centre channel, the tree is budgeted, a gate
       drives at most 512 registers, and macros are clocked with the registers.
     - Clock report after clock tree synthesis in all four modes, 2.093 ns insertion,
       0.285 ns skew and at most 392 registers a gate in run 18 (Clock trees,
       section 4); sign-off timing of the routed database
   * - DR12
     - The unit estimates did not fit the units.
     - minor
     - Estimates raised; the first synthesis sets ``LANES``.
     - Cell count per unit of the first synthesis, which set ``LANES`` to 2 (First
       synthesis and lane count)
   * - DR13
     - One TopMetal2 strap per edge for both rails would short them, and Metal5
       straps over logic never cross the Metal1 rails.
     - minor
     - A VDD and a VSS strap on each edge; Metal1 joined to TopMetal1 by via stacks;
       Metal5 only over the SRAMs.
     - Sign-off grid and drop checks; the pin-side check
   * - DR14
     - Wrong figures for the read delay, the noise row and the lane distance.
     - minor
     - Figures corrected.
     - Sign-off timing of the SRAM read paths; ``update_cycles`` of the workload run,
       15,169 cycles

2 Second review
===============

A second reading of the plan raised the cases below. They are entered here with the
same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR15
     - The substitutions worked in place on the only copy of the net response, so a
       second update half a slot later solved against the first update's solution.
     - serious
     - The net response is recomputed from the despread banks at every update start
       into a working copy in the covariance banks. Ingest never writes the
       covariance banks.
     - ``test=history`` (two updates with no new slot give equal weights)
   * - DR16
     - With 20 dB between the antennas, L factors and intermediate solutions
       exceeded the 16-bit range and saturated.
     - serious
     - The banks keep the unscaled columns, L is formed only in the lanes with an
       exponent, the solution carries its own exponent, and the weights are
       normalised to one exponent per carrier.
     - ``test=imbalance`` (one path, one finger per antenna, 0.09 and 0.9 gains)
   * - DR17
     - A core reset during MBIST left a destroyed pulse table marked valid, and
       dropped ``BIST_EN`` in the same cycle as the enables.
     - serious
     - The valid bit is cleared while MBIST is active, from before its first access.
       ``BIST_EN`` is reset one cycle after the other enables.
     - ``test=mbist_abort`` (``rst_n`` mid-MBIST; table invalid afterwards; enable-rule
       assertion)
   * - DR18
     - The register port accepted pulse-table writes while the core was in reset, and
       the write was lost.
     - serious
     - A table write completes only after the core has performed it, so it waits
       while the core is in reset or an update holds the table.
     - ``test=resets`` (table write while ``rst_n`` is held)
   * - DR19
     - Asynchronous reset assertion crossed untimed between ``clk`` and ``axi_aclk``.
     - minor
     - Both internal resets assert and release through their synchronizers; the ports
       drive the resets directly only in scan mode.
     - Sign-off recovery and removal timing, and the crossings check

3 Review of the changed architecture
====================================

The architecture changed after the first synthesis (two lanes, floating row
multipliers and solution, a larger block, a moved vector stack, synchronous reset
assertion, waiting table writes, an MBIST grant that waits for the weight banks). The
changed plan was reviewed again against the requirements alone, without the RTL. The
findings are entered below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR20
     - The next update's records were taken about 8,300 cycles into an update, so
       their last record waited for ``mac_done`` and its weights came about 21,800
       cycles after it, against 17,000.
     - serious
     - ``path_ready`` is also 0 while an update runs, so the last record of an update
       is taken only once the previous update has ended.
     - ``test=stress`` (records offered early); UPDATE_CYCLES now equals the bench's
       count exactly
   * - DR21
     - The block has 66,861 cells against about 32,000, because every row multiplier
       and solution element carries an exponent, where the requirements speak of one
       block exponent per update.
     - serious
     - The exponents in the substitutions are the fix of DR16 and stay. Two lanes
       are the smallest accepted value, so the planned size is corrected to the
       frozen netlist's count (specification, section 1).
     - Cell count per unit in the run records
   * - DR22
     - The only drop estimate, at run 14, was 25.2 mV on VDD, above the 1.6% limit.
     - serious
     - The grid is sized against the sign-off drop check with the workload's power.
     - Sign-off ``ir`` check (run records)
   * - DR23
     - A core reset during MBIST was thought to close the macro clock gates before
       the macro had seen ``BIST_EN`` at 0.
     - serious
     - None needed: each port's gate stays open for the cycle after ``BIST_EN``
       falls, through a register without reset, so the macro sees an idle edge.
     - ``test=mbist_abort`` with the enable-rule assertion in every macro model
   * - DR24
     - A pending AXI response stayed valid for two cycles after ``axi_aresetn`` fell,
       which the protocol forbids. A table write during a core reset waits without a
       response.
     - serious
     - The AXI ready and valid outputs follow the reset pin itself. The waiting table
       write is kept, since the write must complete only after the core has
       performed it (DR18), and the integration notes give the wait.
     - ``test=resets`` (handshake outputs 0 from the first cycle of the reset; seen
       to fail with the outputs ungated)
   * - DR25
     - The lane band was left without a fence, on an area figure that could not be
       right.
     - minor
     - None: placement and timing close without a fence (run records).
     - Sign-off slack at both corners in every mode
   * - DR26
     - Rewriting MBIST_START with 1 after a finished run seemed to force the TAP's
       done to 0 for ever.
     - minor
     - None needed: only a write that raises the request hides done. The interface
       now says so.
     - ``test=tap`` and ``test=mbist_fault``
   * - DR27
     - A W1C clear lasted two core cycles, so an event that set the bit in the first
       of them was cleared again by the second.
     - minor
     - The clear acts in its first core cycle only.
     - ``test=axi`` (a despread error at 13 timings against a read and a W1C of
       STATUS; it fails with the two-cycle clear restored in a copy of the
       sequencer)

4 Findings of the implementation checks
=======================================

The findings below came from checks of the implementation rather than from a review
of the plan. They are entered in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR28
     - A column element reaches the broadcast register straight from the issue and
       also travelled the element pipeline, from whose stage 2 it was broadcast again
       whenever no new column element issued: 78 repeats per factorization, 3 of them
       with the row's first flag, which popped the lanes' row multiplier queue a
       second time. The queue was empty at each of them, so the weights stayed bit
       exact, but another schedule would have lost a queued multiplier.
     - serious
     - A column element at stage 2 is no longer broadcast (commit 67d2347).
     - ``make pivot-sim`` (no repeat counted; the check of a repeated first element
       against a queued multiplier was seen to fail with the queue forced full)
       and the bench, bit exact in every run
   * - DR29
     - Eight reads in the MAC array could index past the end of an array, where
       simulation gives x and the netlist any value, so the equivalence proof had to
       treat the reference's x as don't-care.
     - minor
     - The arrays are read through views padded with zeros to a power of two
       (commit f6a6d73).
     - ``make equivalence``, whose proof of the RTL against the gated text runs
       without the don't-care option; synthesis no longer warns of such reads

5 Review of the supply-pin ECO
==============================

The findings below were raised on the plan of the supply-pin ECO after release 1.0,
a metal-only change of TopMetal2 and TopVia2 on the signed-off routed database,
before its script was written.
The run record "Supply-pin ECO and release 1.1" holds the figures named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1
     - The sign-off command holds every layer listed under ``[frozen] layers``
       unchanged. Listing TopMetal2 and TopVia2 as the changed layers fails on the
       ECO's own cut and finger and leaves Metal1 to Metal5 uncompared, and a
       removed TopVia2 cut also shows as a change on TopMetal1. ``nets_rerouted``
       counts VDD and VSS, so a goal of zero fails.
     - serious
     - ``signoff/grk_supply_eco.toml`` lists the unchanged layers (Metal1 to Metal5,
       Via1 to Via4, TopVia1). ``keep`` holds the netlist, placement, base layers,
       clock tree, ports, pins, pin order and outline, and the goal is at most two
       nets rerouted.
     - the whole sign-off run of the ECO configuration, with the frozen check's 18
       items and its figures (run record, section 3)
   * - ECO2
     - The hand-off writes the abstract with bloated obstructions, one rectangle over
       the whole die on TopMetal2 too. Every release 1.0 supply pin lies 8 to 34 um
       inside the die edge under that rectangle, so the chip can reach none of them,
       and a reachability check reads zero pins, not four of six VSS pins.
     - serious
     - The hand-off cuts the TopMetal2 obstruction back around every supply pin,
       and every pin reaches the die edge after the ECO. ``scripts/check_reach.py``
       reads the handed-off LEF itself.
     - ``make reach`` on the release 1.0 LEF (fails, 0 of 12 pins) and on the ECO's
       LEF (12 of 12), ``make views``, and the reachability step of CI on small
       abstracts (run record, section 4)
   * - ECO3
     - A TopMetal2 fill in the database would be crossed by the new pins and the
       finger (short to fill, TM2Fil.c).
     - minor
     - None now, since the layout holds no fill. A later fill must be drawn after
       the supply pins and keep clear of them.
     - not applicable while no fill is drawn
   * - ECO4
     - The plan gives a 4 um gap between the 10 um edge straps, which run in parallel
       for about 2,270 um. The kit's recommended rule TM2.bR asks 5 um between lines
       wider than 5 um that run in parallel for over 50 um, and the main deck runs the
       recommended rules.
     - minor
     - The gap was measured on the release 1.0 database as 4.0 um over 2,270.2 um.
       The ECO narrows the VDD edge straps to 9 um on their inner side, which gives
       5.0 um, and sizes the cut, the finger and the pins for 5.0 um to the other
       rail (specification, section 11.2). The ECO script stops if any pin or strap
       lies closer.
     - the measured gap and the ECO script's spacing check, seen to fail at 4.0 um
       with the narrowing taken out, and the main deck's DRC of the ECO layout
       (run record, sections 2 and 5). The main deck reported nothing at the 4.0 um
       gap of release 1.0 either, so its DRC alone does not show the fix.

6 Review of the power recovery plan
===================================

The findings below were raised on the plan of release 1.2, a new layout of the frozen
RTL whose workload power must fall by a tenth through clock gating in synthesis,
before its scripts were written. The run record "Power recovery and release 1.2"
holds the figures named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - With scan mode driving the test enable of every new gate, the TAP's
       instruction and data registers get gates that scan mode holds open. They load
       on every ``tck`` edge, scan mode can no longer be written back to 0, and the
       bench's ``tap`` run fails on the netlists.
     - serious
     - Only registers clocked from the ``clk`` trunk, and those behind the lane,
       solution-stage and pulse-datapath gates, are gated. The ``tck`` domain is never
       selected. The scan swap stops on a gate of the gating step whose clock comes
       from ``tck``, and the chain check reports one.
     - the bench's ``tap`` run on the synthesized and final netlists (sign-off
       ``gatesim``), ``make mbist-sim`` (TAP and register-port status), and
       ``make scan-sim``, which now leaves scan mode through the TAP and reads the
       scan-mode register back as 0 (run record, sections 3 and 8)
   * - PR2
     - A new gate whose test enable is scan mode loads its registers whenever scan mode
       is 1, where the RTL loads them only on the enable. The RTL check and the
       equivalence proof of the placed netlist hold only ``scan_en`` at 0, so every
       new gate gives a counterexample.
     - serious
     - The gating step ties the new gates' test enable low, and the scan swap after
       the floorplan connects it to ``scan_en``. The RTL gates keep scan mode. Shift
       opens every new gate, and capture runs on the functional enables.
     - sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks, and the CI proof of the
       RTL against each part of the gated text, and of the gated text through the
       synthesized and stitched netlists to the placed one, with ``scan_en`` held
       at 0 from the stitch on (run record, sections 3, 8 and 10)
   * - PR3
     - A gate of synthesis on the ``clk`` trunk is a top-level branch as an RTL gate
       is. Treating it otherwise drops lockup latches that the requirements demand and
       that the chain check asks for, and shift hold across such hops needs delay
       cells on the scan nets.
     - serious
     - One definition of a top-level branch, the clock port or the first gate below
       the trunk, RTL or synthesis, in ``flow/scan_stitch.tcl`` and
       ``scripts/check_floorplan.py``. A gate behind another belongs to the upper
       gate's branch. Chains are ordered by branch, with a lockup latch at every
       change.
     - the chain check of CI and of ``make checks``, shift-mode hold at the fast
       corner, ``make scan-sim`` on the final netlist, and the scan wirelength (run
       record, section 6)
   * - PR4
     - A second gate under a lane, pulse-builder or collar gate pushes its registers
       past the latest sink, and delaying the macro clocks instead spends the
       macro-input hold margin.
     - serious
     - The lanes, the solution stage and the pulse datapath, which hold most of the
       enables behind RTL gates, get a second gate. They stay so because the clock
       tree measured after clock tree synthesis keeps every sink of ``clk`` well within
       0.6 ns, and sign-off meets macro-input hold. The pivot unit, the records'
       groups and the macro collars get none.
     - ``flow/clock_report.tcl`` after clock tree synthesis and
       ``make clock-insertion`` on the hand-off SPEF in all four modes, and sign-off
       hold at the fast corner (run record, section 6)
   * - PR5
     - Sign-off's slow and fast parasitics differ from the nominal capacitance by 12%
       each way with the same resistance, so one fitted set is off by 12% at one
       corner.
     - minor
     - Resistance and capacitance are fitted per layer and per corner, vias included,
       each against the sign-off parasitics of that corner
       (``scripts/fit_rc.py``, ``flow/rc_fitted.tcl``). Routed databases are extracted
       as sign-off extracts them. The global-route stage alone estimates with the slow
       corner's values at both corners, because the router's estimate on global routes
       falls back to gcell centres under per-corner values.
     - the correlation on nets left out of the fit and the slack, slew and clock
       arrival against sign-off at both corners (run record, section 2)
   * - PR6
     - The worst hold path of release 1.1 runs through a buffer that no slew or
       capacitance limit needs. Removing buffers judged on setup and slew takes it to
       about -0.11 ns, and hold repair puts them back.
     - minor
     - The recovery stage (``flow/recover.tcl``) keeps every buffer or delay cell
       whose removal would leave hold slack at either corner below its own delay plus
       0.05 ns, and also those that setup, the slew and load limits or an SRAM pin
       need.
     - sign-off hold in every mode at both corners, and the counts of cells removed,
       resized and added again (run record, section 7)

7 Review of the spare-cell plan
===============================

The findings below were raised on the plan of release 1.3, a new layout of the frozen
RTL with spare-cell clusters in the base layers, before its scripts were written. The
run record "Spare cells and release 1.3" holds the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - The floorplan and chain check takes every ``sg13g2_sdfrbpq_*`` as a chain
       register and every ``sg13g2_s?lgcp_*`` as a gate under the scan-mode register,
       so the spare registers fail its chain item and the tied spare gates give a
       second test-enable source. Spares that exist before the scan stitch are
       stitched with their clock tied low, which breaks shift.
     - serious
     - The spares are created after global placement, the scan swap and the scan
       stitch (``flow/place_post.tcl``). The stitch and the check leave ``spare_*``
       out, and the spare check holds that no spare is on a chain. The integration
       notes except the spares from the chain statement.
     - the chain check on the placed DEF of layout run 37, where the check without
       the exception fails, and on the final DEF of run 38 in ``make checks``; the
       scan simulation on the final netlist; the spare check (record, sections 3
       and 5)
   * - SP2
     - The clock-gate copy hook and the clock insertion report walk the net on the
       GCLK pin of every ``sg13g2_slgcp_*``. A spare gate has none, so the clock stage
       and the report stop.
     - serious
     - Both skip ``spare_*`` and any gate without a GCLK net, and the two clock
       insertion reports are merged into ``flow/clock_report.tcl``.
     - the clock stage of layout run 37; the old report stopping on a spare gate and
       the merged one passing; ``make clock-insertion`` on the hand-off SPEF of run
       38 in all four modes (record, sections 2 and 5)
   * - SP3
     - CI proves the synthesized netlist against the stitched one, which refuses
       registers that nothing reads, and the stitched against the placed one
       register by register, so the spare registers fail one proof or the other.
     - serious
     - The netlist copies of the project's proofs drop the ``spare_*`` cells and their
       tie nets, with the reason in the script. The spare check shows that no spare
       drives anything, and sign-off's ``equiv`` and ``rtl`` take the final netlist
       with its spares.
     - ``make equivalence`` on the placement of layout run 37, and sign-off's
       ``equiv`` and ``rtl`` (record, sections 3 and 4)
   * - SP4
     - An early logic run before routing judges only the constraints and taps, and an
       ``[[allow]]`` row whose names match nothing fails.
     - minor
     - One run of ``structure``, ``equiv`` and ``rtl`` with its own output folder on
       the first layout with spares, and allow rows only for what it reports.
     - that run on layout run 37, which reported the 92 spare latches alone
       (record, section 4)
   * - SP5
     - A ``dont_touch`` spare register stops the clock tree builder, and without
       ``dont_touch`` later steps may size, remove or buffer a spare.
     - minor
     - The spares are FIXED. The combinational spares, the tie cells and the tie nets
       are ``dont_touch``; the spare registers, latch and gate are not, and the spare
       check covers them.
     - the spare check's count and place items on the final DEF of the release run
       (record, section 5)
   * - SP6
     - The outline's 10% growth is for repair, the tree and hold cells, and release
       1.2 already reads 52.1%. The spares add about 25,000 um2.
     - minor
     - The die of release 1.2 is kept, the spares are created after the outline, and
       the utilization is stated and measured. The clusters came to 35,941 um2.
     - the floorplan check's utilization on the final DEF (52.7%), the die goal and
       the comparison of die, rows, macros and pins with release 1.2 (record,
       sections 3 and 6)
   * - SP7
     - A new register at a change of clock branch needs a lockup latch, hold at the
       fast corner needed hold cells in release 1.2, and a long new connection to a
       small input can break the antenna ratio, which a metal-only change cannot mend
       with a new diode.
     - minor
     - Each cluster adds one ``sg13g2_dllrq_1``, one ``sg13g2_dlygate4sd3_1`` and one
       ``sg13g2_antennanp`` with its pin unconnected, the latch and delay cell tied
       like the rest. The change procedure uses the diode or a layer hop for a long
       connection.
     - the spare check's count item, and the procedure in the integration notes,
       section 10.2

8 Findings after release 1.3
============================

The findings below were raised on the RTL and the checks of release 1.3 and are
repaired in release 1.4, a new layout. The run record "TAP and MBIST status repair,
scan checks and release 1.4" holds the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR30
     - Test-Logic-Reset reached through ``tms`` left the MBIST request and the
       scan-mode flop as they were, so a run went on, MBIST_START and SCAN_MODE
       still read 1, and scan mode kept every clock gate open and every SRAM off.
     - serious
     - The edge that enters Test-Logic-Reset clears the request, the scan-mode flop
       and the done block, as ``trst_n`` does.
     - ``test=tap`` (Test-Logic-Reset from several states, with a run in progress,
       after a finished run, with the clocks stopped and with ``tck`` stopped in
       Test-Logic-Reset), failing on the RTL of release 1.3
   * - DR31
     - A core reset between the ``tck`` edge that enters Capture-DR and the capture
       edge cleared the MBIST result under the TAP's copy of done, which captured
       done with neither pass nor fail (0x01). A run started by a request left at 1
       cleared the result again.
     - serious
     - The result registers change only at the end of a run, a cycle before done
       rises, and neither a core reset nor a run start changes them. The register
       port reads them through a valid flag with the old clearing.
     - ``test=mbist_abort`` (a reset at 18 offsets around the Capture-DR edge, with
       ``tck`` stopped in Capture-DR, and captures through the next run), failing on
       the RTL of release 1.3
   * - DR32
     - The scan wirelength figure counted only nets with a scan pin among their
       loads, so the scan-enable tree between its buffers, buffered scan inputs and
       the scan-out paths were left out, and the 7.11% of release 1.3 was a lower
       bound.
     - serious
     - The figure counts every net of the scan-enable, scan-in and scan-mode repeater
       trees, the scan-out paths and the repeater branches on scan paths. The scan
       order is now one walk over all clock branches with a change of branch
       counted 100 um longer, and each chain's ends face its ports.
     - ``scripts/scan_wirelength.py``, failing on a layout of the old order (8.06%),
       and passing on the final layout
   * - DR33
     - The capture simulation allowed an unknown chain end on up to seven chains,
       whose strobe and hold checks then compared unknown with unknown.
     - minor
     - An unknown end is allowed only on a chain whose last register is fed by an
       SRAM read output, as the netlist export finds it.
     - ``make scan-sim``, failing on a netlist copy with one chain end forced
       unknown, and passing on the final netlist
