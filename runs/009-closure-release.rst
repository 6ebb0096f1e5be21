.. ----------------------------------------------------------------------------
.. 009-closure-release.rst
.. Closure of layout run 26 and release 1.0
.. ----------------------------------------------------------------------------

==========================
Closure and release 1.0
==========================

1 Design
========

The RTL stayed frozen at commit 67d2347 and the final layout is that of run 26.
The locked limits were taken in with two changes: the update time is bounded at
17,000 cycles, the specification's figure at two lanes, and the die at 4,204,000
um2, the frozen outline. The configuration now leaves the kit's extra rule decks
out of the verdict (``[decks] extra_rules = false``), as the sign-off command does
itself for a release of over 10,000 cells, so the main deck decides DRC. The extra
decks were run once as a record (record "Extra rule decks of DRC").

The planned size was corrected to the frozen netlist's 66,861 cells and 14 macros
(specification, section 1). The other changes of this closure touched the bench,
the model's self-test, the synthesis log, the hand-off views (record "Hand-off
views read back") and the supply pins (section 2), and none of them changed a cell or a
wire of the final layout. A rebuild at commit 3bd7007 gave a DEF equal byte for
byte to that of run 26 and a GDS equal shape for shape.

2 Supply pins, trial layout run 27
==================================

The VDD edge straps lie between the die edge and the VSS edge straps on both the
north and the south edge, on TopMetal2, the top layer. The VSS straps reach
37.8 um beyond each end of the VDD straps, so four of the six VSS pins can be
reached from outside the block, but the middle VSS pin of each edge lies behind a
VDD strap. Run 27 (commit 404ba8a) cut each VDD edge strap for 30 um at its middle,
removed the TopMetal2 vias of the cut, ran a VSS finger through the cut to the die
edge, and drew every pin from the die edge across its strap. The table below
compares it with run 26.

=============================== ================== ==================
Figure                          Run 26             Run 27
=============================== ================== ==================
Reachable VSS pins              4 of 6             6 of 6
Static drop, VDD / VSS          0.60% / 0.57%      0.68% / 0.56%
Grid, routing, LVS checks       pass               pass
DRC, main deck                  no marker          no marker
Setup slack, slow corner        +0.322 ns          +0.156 ns
Hold slack, fast corner         +0.018 ns          +0.044 ns
Electrical rules, slow corner   37 of 37           33 of 37
=============================== ================== ==================

Placement and the scan chains of run 27 were those of run 26, but its clock tree
and routing came out different. Its whole sign-off run found two pins over the
slew limit at the slow corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew10367/A 2.553 ns
    (at most 2.507), _070484_/Y 2.545 ns (at most 2.507)

The net runs from a ``sg13g2_nor2b_1`` at x 277 um to a buffer at the west edge,
about 150 um further north, and the router took it 420 um east and back, about 1.2 mm of
wire. The router's own extraction gives that net 2.4 fF and a slew of 0.044 ns, so
the ECO stage, which judges slew on that extraction, did not see the fault. The
router's extraction gives a sixth of OpenROAD's wire resistance (record "Hand-off
views read back", section 2). Moving the ECO stage to OpenROAD's parasitics is the fix at the
cause, and it was too large a change for this closure, so commit 3bd7007 returned
to the pins of run 26. The unreachable middle VSS pins stay open.

3 Whole sign-off run from a clean checkout
==========================================

The release run was made on a clean clone of commit e1ab980 with an empty build
folder::

    make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

It rebuilt the design from synthesis to GDS and the hand-off views in about 15
minutes, ran ``signoff run signoff/grk.toml --release`` and then the project's
own checks. The rebuilt DEF and GDS equal those of run 26. The command's verdict
line was::

    SIGNOFF PASS grk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each check is listed below with its items and the time at which it reported.

=============== ============ ======== ============== ============ ========
Check           Items        Time (s) Check          Items        Time (s)
=============== ============ ======== ============== ============ ========
lock            2 of 2       0        mutants        2 of 2       1,084
design          14 of 14     5        macros         23 of 23     1,098
size            2 of 2       33       exceptions     3 of 3       1,247
structure       7 of 7       103      constrained    33 of 33     1,255
bench           17 of 17     129      clocks         44 of 44     1,256
antenna         1 of 1       277      sdc            44 of 44     1,275
equiv           6 of 6       372      power          5 of 5       1,299
placement       3 of 3       410      ir             2 of 2       1,623
crossings       13 of 13     438      routing        6 of 6       1,625
coverage        3 of 3       450      rtl            7 of 7       1,769
grid            7 of 7       688      lvs            14 of 14     2,239
parasitics      3 of 3       705      drc            3 of 3       2,422
electrical      37 of 37     711      goals          3 of 3       after drc
slack           84 of 84     736      record         18 of 18     after drc
corners         18 of 18     813
gatesim         24 of 24     867
=============== ============ ======== ============== ============ ========

The checks frozen, rebuilt, levels and faults did not apply: the configuration
freezes nothing, lists no rebuilt view, hardened block or planted fault. A few
lines of the reports follow::

    PASS  drc          3 of 3 items passed, 2422 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1084 s
            note: survivor 10 (all): rtl/grk_mbist.sv:266: u_mbist.data_q is never reset
    PASS  rtl          7 of 7 items passed, 1769 s
            note: not a full proof: 417 of 29658 compare points rest on 20000 random cycles
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=15169 bench_mbist_cycles=5150 synth_cells=66861
    die_area_um2=4.2031e+06 core_area_um2=4.1104e+06 cell_area_um2=1.2239e+06
    wire_length_um=4.7808e+06 power_mw=64.442 period_ns=7.14 setup_slack_ns=0.32205
    hold_slack_ns=0.018006 timed_endpoints=99108 exceptions=17
    excepted_endpoints=16996 max_delays_ns=7.14 multicycles=9

The main figures of the run are given below.

=========================== =============================================
Figure                      Value
=========================== =============================================
Setup slack, slow corner    +0.322 ns
Hold slack, fast corner     +0.018 ns
Mean ``clk`` arrival, slow  1.868 ns at the registers
Clock skew                  0.304 ns
Port skew                   0.138 ns (limit 0.5 ns)
Power, workload run         64.44 mW (typical corner)
Static drop, workload       0.60% VDD, 0.57% VSS (limit 1.6%)
Wire length                 4,780,845 um, 0 router violations
Cells                       66,861 and 14 macros; 63,211 without buffers
                            and ties
Die                         2,420.96 x 1,736.12 um, 52.3% utilization
=========================== =============================================

The first attempt, on commit 9077b4c, was the whole run of trial run 27. It was
stopped after the electrical check had failed on the slew fault of section 2. A
second attempt on commit 3bd7007 was stopped when the record check of the first
showed that ``runs/signoff.csv`` lacked the five figures of the constrained and
exceptions checks, so that the record check would have failed again. A partial run
with ``--record`` that included those checks then wrote all 16 figures (commit
e1ab980).

4 Worst paths
=============

``scripts/worst_paths.py`` read the slack items and the path reports of the whole
run. Each mode's worst path at its binding corner is given below.

The worst setup and hold path of each mode at its binding corner is listed below.
Times are in ns. The data path is split into logic cells, buffers and wires.

.. list-table::
   :header-rows: 1
   :widths: 8 7 9 7 30 39

   * - Mode
     - Check
     - Corner
     - Slack
     - Start and end
     - Delay
   * - func
     - setup
     - slow_1p08V_125C
     - +0.322
     - ``u_ingest.g_bank[3].u_sram.u_macro/A_DOUT[30]`` to ``u_ingest.g_bank[3].u_sram.u_port.rdata[30]$_DFF_P_/D``
     - launch clock 1.857, clock to output 5.592, logic 0.571, buffers 0.000, wires 0.046, capture clock 1.756, clock uncertainty -0.210, clock reconvergence pessimism 0.140, library setup time -0.439 (2 logic cells, 0 buffers)
   * - func
     - hold
     - fast_1p32V_m40C
     - +0.018
     - ``u_ingest.bank_wdata[15]$_DFFE_PP_/Q`` to ``u_ingest.g_bank[2].u_sram.u_macro/A_DIN[15]``
     - launch clock 0.740, clock to output 0.145, logic 0.156, buffers 0.131, wires 0.000, capture clock 0.767, clock uncertainty 0.050, clock reconvergence pessimism -0.038, library hold time 0.375 (1 logic cells, 1 buffers)
   * - shift
     - setup
     - slow_1p08V_125C
     - +1.172
     - ``rst_n`` to ``u_weights.g_bank[1].u_sram.u_port.rst_delay_n$_DFF_P_/D``
     - launch clock 0.000, input delay 0.000, logic 0.202, buffers 5.350, wires 0.008, capture clock 0.000, max_delay 7.140, library setup time -0.408 (1 logic cells, 28 buffers)
   * - shift
     - hold
     - fast_1p32V_m40C
     - +0.098
     - ``s_axi_araddr[4]`` to ``u_axi_regs.araddr_q[4]$_DFFE_PN0P_/D``
     - launch clock 0.813, input delay 0.000, logic 0.056, buffers 0.078, wires 0.003, capture clock 0.901, clock uncertainty 0.050, clock reconvergence pessimism 0.000, library hold time -0.100 (2 logic cells, 2 buffers)
   * - capture
     - setup
     - slow_1p08V_125C
     - +0.322
     - ``u_ingest.g_bank[3].u_sram.u_macro/A_DOUT[30]`` to ``u_ingest.g_bank[3].u_sram.u_port.rdata[30]$_DFF_P_/D``
     - launch clock 1.857, clock to output 5.592, logic 0.571, buffers 0.000, wires 0.046, capture clock 1.756, clock uncertainty -0.210, clock reconvergence pessimism 0.140, library setup time -0.439 (2 logic cells, 0 buffers)
   * - capture
     - hold
     - fast_1p32V_m40C
     - +0.098
     - ``s_axi_araddr[4]`` to ``u_axi_regs.araddr_q[4]$_DFFE_PN0P_/D``
     - launch clock 0.813, input delay 0.000, logic 0.056, buffers 0.078, wires 0.003, capture clock 0.901, clock uncertainty 0.050, clock reconvergence pessimism 0.000, library hold time -0.100 (2 logic cells, 2 buffers)
   * - mbist
     - setup
     - slow_1p08V_125C
     - +0.322
     - ``u_ingest.g_bank[3].u_sram.u_macro/A_DOUT[30]`` to ``u_ingest.g_bank[3].u_sram.u_port.rdata[30]$_DFF_P_/D``
     - launch clock 1.857, clock to output 5.592, logic 0.571, buffers 0.000, wires 0.046, capture clock 1.756, clock uncertainty -0.210, clock reconvergence pessimism 0.140, library setup time -0.439 (2 logic cells, 0 buffers)
   * - mbist
     - hold
     - fast_1p32V_m40C
     - +0.058
     - ``u_mac_array.g_bank[0].u_bank.u_port_b.u_collar.addr_q[2]$_DFF_PP0_/Q`` to ``u_mac_array.g_bank[0].u_bank.u_macro/B_BIST_ADDR[2]``
     - launch clock 0.745, clock to output 0.146, logic 0.080, buffers 0.130, wires 0.003, capture clock 0.754, clock uncertainty 0.050, clock reconvergence pessimism -0.065, library hold time 0.306 (1 logic cells, 1 buffers)

The worst hold path, +0.018 ns in func at the fast corner, ends at a macro input:
the write data ``A_DIN[15]`` of ingest bank I2, launched by the ingest's
``bank_wdata[15]`` register through one buffer and one gate. It is neither a scan
path nor a crossing. The macro's hold time (0.375 ns) exceeds the clock-to-output
and data path (0.432 ns) by little, since the macro's clock arrives 0.027 ns after
the register's. The worst shift-mode setup path is the core reset pin, timed by a
maximum delay of one core period through a buffer tree of 28 buffers.

5 The project's own checks
==========================

``make signoff`` then ran ``make -k checks`` on the same build, and every check
passed, so the make call ended with status 0. The results are given below.

=============================== ===================================================
Check                           Result
=============================== ===================================================
Scan shift and capture, final   PASS, chains of 1,093 and 1,092 registers, 17,632
netlist (``make scan-sim``)     bits, ``rst_n`` pulsed in mid-test; capture PASS,
                                5,481 strobes, one unknown chain end
MBIST and TAP, final netlist    PASS, 38 checks, MBIST in 5,154 cycles, AXI and TAP
(``make mbist-sim``)            status done, pass, no failing macro
Reset, four-state RTL           PASS, no control output unknown in 405 cycles
Pivot loop, RTL                 PASS, loop at most 9 cycles (limit 10), 108
                                columns, no column element broadcast again
Floorplan                       PASS, 52.3% of the core, die 1.394:1, pins and
                                supply pins on their edges, 8 chains, 117 latches
Scan wirelength                 PASS, 6.73% of routed signal wire (limit 8%)
MBIST power and drop            42.40 mW, drop 0.43% VDD and 0.36% VSS
(``make mbist-power``)
Hand-off views read back        0 misses at a tolerance of 5 ps, no unconstrained
(``make views``)                endpoint in any mode or corner, 268 LEF pins
                                labelled in the GDS and present in all three
                                timing models
=============================== ===================================================

The shift and MBIST simulations ran on the netlist of the database that passed
sign-off. With SIGNOFF PASS they complete the exit criteria, and commit e1ab980
is tagged ``v1.0``. The workload's power stays the sign-off power, since MBIST
draws less.

6 Not checked
=============

The extra rule decks were not run on the rebuild, only on the copy of run 26 that
it equals. The drop with only the four reachable VSS pins fed was not measured.
Density rules were not checked, since no fill is drawn. The flow's clock report
rests on the router's extraction, whose resistance is low, and sign-off's clocks
check gives the figures of the README.
