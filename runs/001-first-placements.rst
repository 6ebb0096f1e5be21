.. ----------------------------------------------------------------------------
.. 001-first-placements.rst
.. First placements of the integrated RTL
.. ----------------------------------------------------------------------------

================
First placements
================

1 Design
========

Runs 1 to 3 took the working tree after commit 744397a, whose MAC array was not
yet committed, with three lanes. A copy of the top had its connection of the then
missing ``weights_empty`` port removed, so that it elaborated. Run 4 took commit 40052e9, with two lanes, unchanged. Each run went
from synthesis through detailed placement and the placement check. Clock tree,
routing and sign-off were not run.

The first synthesis gave far more cells than the plan's estimate. The table below
gives the cells of each unit at two lanes (run 4). Cells that synthesis made up
are given to the unit of most of their neighbours, so the unit figures are close
but not exact; the total is exact.

============= ======== ========= ==========
Unit          Cells    Registers Area (um2)
============= ======== ========= ==========
u_mac_array   56 461   4 994     1 106 834
u_pulse       7 808    948       268 248
u_records     6 593    1 878     141 256
u_ingest      3 584    732       345 881
u_weights     1 243    329       123 174
others        1 499    321       26 326
total         77 188   9 202     2 011 719
============= ======== ========= ==========

At three lanes the total was 89,401 cells, of which 68,557 were in the MAC array.
The area figures include the macros of each unit.

2 Setup at placement
====================

Run 1 missed setup by 3.36 ns. The worst path ran from the MAC array's step
register through a wide selection into the accumulating sum of the finishing
stage::

    u_mac_array.step_q[0]$_DFFE_PP0P_/Q  ->  u_mac_array.u_finish.sum_im_q[31]$_DFF_P_/D
    arrival 10.06 ns, required 6.71 ns, slack -3.36 ns

The stock placement stage repairs only slew, capacitance and fan-out. A setup
repair before detailed placement was added, and run 2 met setup with 0.34 ns to
spare. With scan flops and lockup latches in (run 3) the margin was 0.12 ns, and
0.42 ns at two lanes (run 4).

3 Utilization and macro strips
==============================

Run 3 was sized at 52% from the synthesized and scan-swapped area and ended at
54.4% after placement repair, outside the target of 52% within two points. The
die is now sized for the cell area grown by 10% for repair, clock tree and hold
buffers. Run 4 placed at 51.5%, leaving about 2.5 points for the clock tree and
hold repair.

The macros were snapped to the row grid, which left the interface strips at
58.9 um instead of 60 um and small gaps at the core's north edge. They are now
placed on the manufacturing grid, and the strips are exactly one channel.

4 Channels
==========

Run 3 counted 232 nets across the vector and weight row that could pass only the
60 um gap between the two stacks, against 175 usable tracks. The vector stack now
takes the west end of the bank column, which widens the gap to 264.5 um. The
figures of run 4 are below.

=================================== ========= ====== ====
Cut                                 Openings  Tracks Nets
=================================== ========= ====== ====
lane band south (west, centre)      468 um    1 366  434
corridor to vector, weight strips   265 um    771    161
west channel                        408 um    1 191  660
=================================== ========= ====== ====

5 Open points
=============

The lane band between the bank rows would need 1,336 um for the MAC array at the
placement density and gets 1,070 um, so no fence holds the array in the band and
part of it spreads west and south. The scan chains of run 4 were stitched and
passed the stitch's own check, but the floorplan check could not trace five of
them to ``scan_out`` after placement repair. Hold at placement is -0.42 ns before
any hold repair. The channel figures count pin bounding boxes, not routes, and no
global route was run.
