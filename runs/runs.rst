.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

The layout runs that decided something are listed below with the last stage
they reached. Slack is taken at the slow corner with ideal clocks and placement
parasitics. Hold is repaired only after the clock tree, so its placement figure
is recorded and not judged. Area is the cell and macro area after detailed
placement. The record "First placements" gives causes and fixes.

=== ===================================== ========= ======== ========= ======= ========== ===== ==========
Run Design and settings                   Stage     WNS (ns) TNS (ns)  Hold    Overflow   DRC   Area (um2)
=== ===================================== ========= ======== ========= ======= ========== ===== ==========
1   after 744397a, three lanes,           placement -3.36    -1146.80  -0.52   not routed n/a   2 226 007
    no scan, no setup repair
2   as 1, setup repair                    placement +0.34    0.00      -0.53   not routed n/a   2 257 238
3   as 2, scan swapped and stitched       placement +0.12    0.00      -0.41   not routed n/a   2 419 975
4   40052e9, two lanes, scan, growth      placement +0.42    0.00      -0.42   not routed n/a   2 241 164
    allowance, new stack positions
=== ===================================== ========= ======== ========= ======= ========== ===== ==========
