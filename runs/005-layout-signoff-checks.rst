.. ----------------------------------------------------------------------------
.. 005-layout-signoff-checks.rst
.. Sign-off checks of the layout groups on the routed block
.. ----------------------------------------------------------------------------

=======================
Layout sign-off checks
=======================

1 Design
========

The sign-off command was run with only its timing and layout checks
(placement, macros, grid, routing, antenna, parasitics, corners, slack,
clocks and electrical) on the routed layouts of runs 18, 21, 22 and 23; on
run 14 with slack, electrical and clocks only, and on run 19 with
parasitics, slack, electrical and antenna, its routing and clock checks
being stopped once run 21 replaced it. Function, logic, power, IR drop, DRC
and LVS were not run; the whole run is the integrator's.

2 Port buffers
==============

On run 14 the electrical check failed on one item::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
    scan_in[0], scan_in[1], scan_in[5], scan_in[6], scan_in[7]

The scan inputs are unread until the chains are stitched after global
placement, so the floorplan's port buffering passed them by. The placement
hook now puts a buffer at the pin of every input port, clocks aside, that
meets logic directly (run 16 onwards). Slack passed at every mode and corner
on run 14, with 84 of 84 items.

3 Parasitics
============

On run 18 every check that ran passed except parasitics::

    fail slow_1p08V_125C: 106 of 79564 loaded nets have no or partial
    parasitics (unrouted or open?): scan_lockup_0_0, scan_lockup_0_1, ...

The nets were routed and had wires in the database. The scan stitch names
each lockup latch and the net that its output drives alike, and the scan-out
gates too, and the written netlist holds nets and instances in one namespace.
The placement hook now renames every net that bears an instance's name (125
nets in run 19), and the clock gate copies, delay stages and port buffers get
net names of their own.

4 Figures
=========

The table below gives the sign-off figures of runs 18 and 23. Every check
that ran passed on run 23.

========================= =========== =========== ======================
Figure                    Run 18      Run 23      Note
========================= =========== =========== ======================
Setup slack (ns)          +0.254      +0.405      slow corner
Hold slack (ns)           +0.012      +0.050      fast corner
Clock latency (ns)        1.913       1.944       mean at the registers
Clock skew (ns)           0.293       0.273
Port skew (ns)            0.141       0.107
Clock slew (ps)           64          65          typical corner
Router violations         0           0
Utilization (%)           52.3        52.3
Wire length (um)          4,818,453   4,883,844
========================= =========== =========== ======================

On run 23 the register port's mean clock arrival at the slow corner was
1.944 ns against the core's 1.920 ns. Hold at the fast corner, which takes
0.88 times the extracted capacitance, kept 50 ps after the ECO stage's hold
repair.

5 Margins for the sign-off corners
==================================

Run 21, on the netlist of commit 97b35bb, failed three kinds of items::

    fail setup/func/slow_1p08V_125C: -0.30777 ns, u_mac_array.u_finish.added_valid_q[1]
         to u_mac_array.solution_q[330]; 4 of 18499 endpoints miss
    fail slew/func/slow_1p08V_125C: u_ingest.g_bank[3].u_sram.u_macro/A_DIN[4] 0.892 ns
         (at most 0.5952)
    fail fanout/func/slow_1p08V_125C: tck 9 (at most 8)

The failing path ran through an inverter and a NOR gate of the smallest size
driving 94 to 102 fF, whose delays grow with the 1.12 times the capacitance
of sign-off's slow corner; the flow's extraction had given it +0.146 ns. The
slew at the SRAM input came from a hold delay cell of the ECO stage, which
then ran no design repair. The tree builder had hung nine leaf buffers on the
tck port.

Run 22 repairs setup after the tree with a margin of 0.4 ns, runs design
repair after the ECO stage's hold repair, and splits a clock port of more
than eight loads over two buffers. Slack passed in every mode and corner;
one repaired net was still 3% over its slew limit at the slow corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew10107/A 2.586 ns
         (at most 2.507), _066692_/Y 2.58 ns (at most 2.507)

Run 23 keeps a fifth of each slew and capacitance limit in hand in the
design repair on global routes and in the ECO stage, which now also acts on
limit violations.
