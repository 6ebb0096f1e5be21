.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

The layout runs that decided something are listed below with the last stage
they reached. At placement, slack is taken at the slow corner with ideal
clocks and placement parasitics; hold is repaired only after the clock tree,
so its placement figure is recorded and not judged. After the clock tree,
slack includes the tree and placement parasitics; after routing, extracted
parasitics at both corners, after the ECO stage. Overflow is that of global routing at the end of
its stage, in tracks. Area is the cell and macro area of the last stage. The
records "First placements", "Clock trees", "Routing", "ECO stage" and "RTL
freeze" give causes and fixes. Runs 24 to 26 give the figures of the flow's
final report, before sign-off, and their overflow is the one gcell edge that
global routing leaves one track over its adjusted capacity with free tracks
beside it. Run 28 is the supply-pin ECO of run 26, which changes no cell and no
signal wire, so it keeps the figures of run 26 (record "Supply-pin ECO and release
1.1"). Runs 29 to 35 give the figures of the ECO stage's own report. From run 31 on
that report extracts as sign-off does; before, it read a sixth of the resistance.
Their slack is that of the flow's constraints, which from run 33 on also time the
reset bypass of scan mode, and in runs 33 and 34 the chain ends into ``scan_out``
at one core period, which no mode of sign-off asks (record "Power recovery and
release 1.2", section 3). The sign-off figures of run 35 are in that record, and
those of run 38 in the record "Spare cells and release 1.3". Runs 39 to 45 give the
scan share of the corrected ``scripts/scan_wirelength.py``, and their stage reports
are those of the flow's final report where it was read before the next run
overwrote it. The sign-off figures of run 44 are in the record "TAP and MBIST status
repair, scan checks and release 1.4".

=== ===================================== ========= ======== ========= ======= ========== ===== ==========
Run Design and settings                   Stage     WNS (ns) TNS (ns)  Hold    Overflow   DRC   Area (um2)
=== ===================================== ========= ======== ========= ======= ========== ===== ==========
1   after 744397a, three lanes,           placement -3.36    -1146.80  -0.52   not routed n/a   2 226 007
    no scan, no setup repair
2   as 1, setup repair                    placement +0.34    0.00      -0.53   not routed n/a   2 257 238
3   as 2, scan swapped and stitched       placement +0.12    0.00      -0.41   not routed n/a   2 419 975
4   40052e9, two lanes, scan, growth      placement +0.42    0.00      -0.42   not routed n/a   2 241 164
    allowance, new stack positions
5   as 4, first clock trees, spacing      cts       -0.03    -0.03     +0.10   not routed n/a   2 271 777
    151 um; clock report fails
6   as 4, tree trials t1 to t6            cts       n/a      n/a       n/a     not routed n/a   n/a
7   as 4, gate copies, spacing 1,500 um,  cts       +0.23    0.00      +0.10   not routed n/a   2 265 599
    register port tree delayed
8   as 7, route shares 0.65 0.50 0.15     route     n/a      n/a       n/a     410        0     2 266 219
9   as 7, shares 0.30 0.15 0.10 0.10      route     n/a      n/a       n/a     1          0     2 266 219
10  as 9, edge margins closed             global    n/a      n/a       n/a     195        n/a   n/a
11  as 7, shares 0.25 0.15 0.05 0.10      route     n/a      n/a       n/a     1          0     n/a
12  as 11, Metal2 share 0.15              route     n/a      n/a       n/a     4          0     n/a
13  as 11, die margin 20 um               GDS       +0.529   0.00      +0.020  0          0     2 260 754
14  c0b947b, settings of 13               GDS       +0.393   0.00      +0.040  0          0     2 134 296
15  as 14, ECO test at 6.50 ns period     eco       -0.083   n/a       +0.080  n/a        0     n/a
16  as 14, scan-input port buffers        GDS       +0.368   0.00      +0.030  5          0     2 141 283
17  as 16, west margin 40 um, others 10   GDS       +0.417   0.00      +0.019  36         0     n/a
18  as 16, margins 10 um, despread pins   GDS       +0.312   0.00      +0.046  0          0     2 143 428
    under the ingest stack
19  as 18, nets renamed apart from        GDS       +0.312   0.00      +0.046  0          0     2 143 428
    instances
20  97b35bb, settings of 19, clock        GDS       +0.286   0.00      +0.076  1          0     n/a
    report on the routed database
21  as 20, finer register port            GDS       +0.146   0.00      +0.082  2          0     2 143 767
    delay steps
22  as 21, tck port split, setup margin   GDS       +0.413   0.00      +0.070  1          0     2 142 143
    0.4 ns, design repair in the ECO
23  29d9a01, as 22, slew and capacitance  GDS       +0.415   0.00      +0.069  0          0     2 148 550
    margins of 20%
24  511ecdb, as 23, rebuilt on a new      GDS       +0.42    0.00      n/a     1          0     n/a
    machine from a clean build folder
25  a549d1f, padded array reads, scan     GDS       +0.358   0.00      +0.007  1          0     2 152 480
    order by nearest neighbour and 2-opt
26  20b4aaf, frozen RTL (67d2347, no      GDS       +0.424   0.00      +0.013  1          0     2 148 550
    repeated column broadcast)
27  404ba8a, as 26, supply pins from the  GDS       +0.239   0.00      +0.028  2          0     2 150 750
    die edge, VDD straps cut; not kept
28  supply-pin ECO of 26 (TopMetal2 and   ECO       +0.424   0.00      +0.013  1          0     2 148 550
    TopVia2 only), release 1.1
29  9a1240b, gating by synthesis (17      GDS       +0.380   n/a       +0.052  n/a        0     n/a
    bits), supply pins by the grid script
30  as 29, gating step ahead of           GDS       +0.363   n/a       +0.028  n/a        0     n/a
    synthesis over the whole design
31  afdbce1, as 30, fitted parasitics,    GDS       +0.117   n/a       +0.067  n/a        0     n/a
    recovery stage; die over its limit
32  as 31, MAC array kept as RTL, lanes   GDS       +0.098   n/a       +0.060  n/a        0     n/a
    and solution stage gated
33  as 32, pulse datapath gated, scan     GDS       -14.374  n/a       +0.048  n/a        0     n/a
    mode free without its false path
34  as 33, clusters on 2x cells           GDS       -14.322  n/a       +0.059  n/a        0     n/a
35  90078d9, as 34 with the false path,   GDS       -0.013   n/a       +0.058  1          0     2 113 583
    scan_out multicycle, register port
    plain, release 1.2
36  9f058d3, routed stage of 35 again     GDS       -0.013   n/a       +0.058  n/a        0     n/a
    with one loading script; DEF equal
    to that of 35
37  3b718bb and spare clusters, first     GDS       +0.184   n/a       +0.058  n/a        0     n/a
    try: one grid point unplaced
38  3a2e89f, 93 spare clusters,           GDS       +0.083   n/a       +0.057  n/a        0     2 138 812
    release 1.3
39  TAP and MBIST status repair, first    GDS       +0.22    n/a       n/a     n/a        0     n/a
    version; flow of 1.3; scan 8.01%
    by a first script
40  as 39, scan-enable tree placed by     GDS       n/a      n/a       n/a     n/a        0     n/a
    location, rebuilt by repair; 8.30%
41  as 40, that tree kept dont_touch;     GDS       +0.25    n/a       n/a     n/a        0     n/a
    8.86%, not kept
42  as 39, chain ends given to the        GDS       n/a      n/a       n/a     n/a        0     n/a
    nearest port pairs; 8.06%
43  as 42, repair's scan-enable tree      GDS       n/a      n/a       n/a     n/a        0     n/a
    meant to be kept (script fault)
44  293222f, one walk over all branches,  GDS       +0.286   n/a       +0.065  n/a        0     2 172 629
    branch change +100 um; 7.28%,
    release 1.4
45  as 44, repair's scan-enable tree      GDS       n/a      n/a       n/a     n/a        0     n/a
    kept; 7.59%, not kept
=== ===================================== ========= ======== ========= ======= ========== ===== ==========
