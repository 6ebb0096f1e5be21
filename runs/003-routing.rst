.. ----------------------------------------------------------------------------
.. 003-routing.rst
.. Global and detailed routing to the first GDS
.. ----------------------------------------------------------------------------

=======
Routing
=======

1 Design
========

Runs 8 to 13 routed the clock tree of run 7 (77,600 cells); runs 14 to 18
took the netlist of commit c0b947b (66,600 cells) from synthesis to GDS.
Signals use Metal2 to Metal5. Global routing is judged by the router's
overflow against its adjusted capacity, first after the full route and again
after the repairs and incremental routes of the stage.

2 Overflow at the ingest stack
==============================

Run 8 set the adjustments that shorten detailed routing on this kit (0.65 on
Metal2, 0.50 on Metal3, 0.15 above). The full route left 683 tracks over on
439 gcell edges, all with free tracks, and 410 after repair::

    Metal2   demand 32.08%   345 over
    Metal3   demand 28.62%   260 over
    Tightest area (734.4, 1166.4) (763.2, 1195.2) um: 105% of what detailed routing can fill

The detailed route was clean after 5 passes in 28 s. The congestion report
put the overflow at the east mouth of the lower ingest strip (x 530 to 605 um,
y 1280 to 1330 um), where the read data, write data and MBIST nets of I2 and
I3 leave for the west channel, and beside the stack's south-west corner. The
horizontal layers can leave a strip only through its 60 um mouth, and the
vertical ones can pass the stack only in the edge margin or the west channel.

Global route trials on the same tree gave the overflow below (Metal2,
Metal3, Metal4, Metal5 adjustments).

============================== ========= ==========================
Adjustments                    Overflow  Where
============================== ========= ==========================
0.45 0.35 0.15 0.15            120       strip mouths, edge margin
0.30 0.30 0.15 0.15            84        strip mouths
0.30 0.15 0.15 0.10            2         Metal4, edge margin
0.30 0.15 0.10 0.10            1         Metal4, edge margin
0.25 0.15 0.10 0.05            2         Metal2 and Metal4
============================== ========= ==========================

With 0.30, 0.15, 0.10 and 0.10 in the flow (run 9) one track stayed over
after repair, at x 0 to 7 um and y 1152 to 1159 um: 22 despread nets ran from
the upper strip's pins down the 10 um margin behind the stack to the ingest
logic below it, against 21 tracks. Run 10 closed the margins behind every
macro to signal routing; the despread nets then took the strip mouths, and
the overflow rose to 195 tracks, so that was dropped. Runs 11 and 12 lowered
the Metal2 share to 0.25 and 0.15, with 0.05 on Metal4, and left one and four
tracks.

3 Margins
=========

The die margin was widened from 10 um to 20 um on every side (run 13), which
doubles the vertical tracks behind the ingest stack with the core and the
macros unchanged. The stage then ended without overflow on the 77,600-cell
netlist and on that of c0b947b (run 14), but run 16, which only added the
scan-input buffers, ended with 5 tracks over in the margin under the stack.
Run 17 widened the west margin alone to 40 um; the router then ran about 150
nets down it and ended 36 tracks over, every gcell of the margin from y 1100
to 1224 um full::

    capacity:25 usage:26   bbox = (28.8, 1152.0) - (36.0, 1159.2)
    srcs: net:dsp_data[13] net:net10081 net:net10084 ...

The nets in the margin were the despread ports and the outputs of their port
buffers: the buffers stood at the pins in the ingest strips (y 1273 and 1591
um), and the despread registers with the rest of the ingest logic under the
stack (y 967 to 1031 um).

4 Fix
=====

The despread pins now take a window of the west edge from 200 um to 10 um
under the ingest stack, beside the despread registers, and the margins are
10 um again (run 18). The first global route of run 18 left one track over, in
the margin beside the stack, and the stage ended without overflow. The
hottest area moved to the lane band (110% of what detailed routing can fill
at 1,757 um, 734 um).

========================= ======= ======= ======= ======= ======= =======
Figure                    Run 8   Run 9   Run 13  Run 16  Run 17  Run 18
========================= ======= ======= ======= ======= ======= =======
Overflow, full route      683     1       3       10      18      1
Overflow, end of stage    410     1       0       5       36      0
Detailed route faults     0       0       0       0       0       0
Setup slack (ns)          n/a     n/a     +0.529  +0.368  +0.417  +0.312
Hold slack (ns)           n/a     n/a     +0.020  +0.030  +0.019  +0.046
========================= ======= ======= ======= ======= ======= =======

Setup and hold are taken from the routed database with extracted parasitics
in the ECO stage's session, at the slow and fast corners together with the
flow's constraints. The stage found nothing to repair in any run.

5 Open points
=============

The despread pins no longer lie beside the ingest strips, as the plan's
floorplan places them, but under the ingest stack on the same edge; the
specification's pin map must follow. On the netlist of commit 97b35bb (runs
20 to 22) the stage ended with one or two tracks over, again in the margin
beside the ingest stack (x 0 to 14 um, y 1,100 to 1,224 um), where the nets
between the ingest logic and the I2 and I3 pins run; detailed routing was
clean each time. Run 23, on commit 29d9a01, ended without overflow after one
track over in the first route. The residual is within the router's spread
from one netlist to the next and was not cured for good. Overflow at the end
of the stage is read from the router's log, which names it only where some
remains. The flow's own
static IR drop estimate on run 14 gave 25.2 mV on VDD and 18.4 mV on VSS (2.1%
and 1.5% of 1.2 V) with the flow's default activity, against the
specification's 1.6%; the sign-off command's IR check, with the workload's
power, decides.
