.. ----------------------------------------------------------------------------
.. 013-spare-cells.rst
.. Spare cells in the base layers and release 1.3
.. ----------------------------------------------------------------------------

=============================
Spare cells and release 1.3
=============================

1 Plan
======

Release 1.2 holds no spare cell, so any change of function after its layout needs
new base layers. Release 1.3 is a new layout of the RTL frozen at commit 67d2347
through the flow of release 1.2, with clusters of spare cells created after global
placement and the scan stitch. The testbench, the test cases and the locked limits
are those of release 1.2. The die, the core, the macros and the pins are kept,
because the outline script sizes the die from the synthesized netlist, which holds
no spare, and the spares are created after it. The specification, section 10.4,
gives the mix, the grid and the bounds, and the integration notes, section 10, list
the clusters and the metal-only change procedure.

Three layout runs were made (``runs.rst``). Run 36 rebuilt release 1.2 from its
routed stage with the merged scripts of section 2 and no spares. Run 37 was the
first layout with spares, and run 38, with the fixes of section 3, is release 1.3.
Each whole layout took about 7 minutes on 8 threads.

2 Flow scripts merged
=====================

The recovery and ECO stages loaded the routed database with the same 20 lines, and
the flow's clock stage and ``make clock-insertion`` each had a clock insertion
report of their own. The loading is now ``flow/load_routed.tcl``, which both stages
source, and the two reports are one, ``flow/clock_report.tcl``. It reads a database
(with the placement estimate, or its own extraction on a routed one) or a DEF with
the hand-off SPEF, and then runs one body: sinks and arrivals of each clock, the
limits of the core tree, the register-port offset, the registers behind each clock
gate, and the annotation check wherever a SPEF is read.

Before any spare went in, the merged scripts were run on release 1.2. Run 36 took
the routed database of release 1.2 and redid the recovery, ECO, final and GDS stages
with the merged loading, in 4 minutes. Its final DEF has the SHA-256 of release 1.2,
6babcdb26f5ad50d054b2de2e9e51c5a7fe19a094f975d11887f1ce54e8f94f0. The merged clock
report was run in the three ways on the databases, DEF and slow SPEF of release 1.2,
in all four modes, and every figure of the old reports came out the same.

========================= ============== ============== ============== ======= =============
Input                     ``clk``        ``axi_aclk``   ``tck``        Offset  Clock gates,
                          insertion /    insertion /    insertion /    (ns)    largest
                          skew (ns)      skew (ns)      skew (ns)
========================= ============== ============== ============== ======= =============
After the tree, estimate  1.968 / 0.311  1.930 / 0.033  0.352 / 0.052  0.022   176, 430
Final database, extracted 1.931 / 0.340  1.903 / 0.037  0.342 / 0.047  0.078   176, 430
Final DEF, hand-off SPEF  1.928 / 0.343  1.892 / 0.035  0.341 / 0.048  0.076   176, 430
========================= ============== ============== ============== ======= =============

On a copy of the final database of release 1.2 with one unconnected clock gate
named ``spare_0_0_gate0`` added, the old report stopped, and the merged one gave the
same figures::

    Error: old_clock_report.tcl, 226 invalid command name "NULL": a call before this one found nothing

3 Spare clusters
================

``flow/spares.tcl`` runs at the end of the global-placement hook, after the scan
stitch and the port buffers. It packs the cluster of the specification's section
10.4 into four rows, places it FIXED on the grid, ties every input and writes the
record of each cell's place that the spare check compares against. Detailed
placement then legalizes the logic around the clusters. The placement check passed
on both runs, with a worst setup slack at placement of -0.28 ns in run 37 and
-0.16 ns in run 38, against -0.07 ns for release 1.2. Repair after the clock tree,
which keeps 0.4 ns of margin, recovers that.

What failed on the way:

* The hook runs inside a procedure of the flow, where the placement hook's own
  ``block`` variable already existed, and the script's ``global`` declaration
  stopped the placement (``variable "block" already exists``). The hook now sources
  the script at global level.
* The tie nets were marked ``dont_touch`` before their inputs were connected, which
  the database refuses (``ODB-0373 Attempt to connect iterm to dont_touch net``).
  They are now held once every input is on them.
* The equivalence proofs' netlist copies could not delete the spares
  (``ODB-0362 Attempt to destroy dont_touch instance spare_0_0_tielo0``). The copy
  now clears ``dont_touch`` first. Without the spares the proofs pass on the
  placement of run 37: synthesized against stitched netlist in 34 s, stitched
  against placed netlist register by register in 36 s.
* Run 37 treated the whole gap between the vector and weight stacks, some 780 um
  wide, as a channel, so grid point (9, 1) found no place, and the record gave each
  cluster's centre from the nominal row width, 0.72 um east of its cells' centre.
  The spare check failed run 37's placed DEF on both counts::

      FAIL cover: 2 cells lie beyond 250 um of every cluster centre (load_slew8521 at
      275.4 um, u_mac_array.wres_index\[1\]$_DFF_P_ at 250.1 um); spare_0_0 has its
      centre at 108.960 105.840, recorded at 109.680 105.840; ...

  The named channels are now those of the floorplan (the west channel beside the
  banks, the centre channel and the corridor), and the centre is taken from the
  widest packed row. Run 38 places 93 clusters, with its farthest cell 229.7 um from
  a centre at global placement and 240.1 um on the final DEF.

The chain check (``scripts/check_floorplan.py``) leaves ``spare_*`` out. On the
placed DEF of run 37 it passed, and the version before the change failed it::

    FAIL  chains       the clock gates' test enables do not come from one scan-mode
    register; scan_out[0] is not gated by the scan-mode register; ...

The clock stage of run 37 copied its four large gates and reported 176 clock gates,
the spare gates skipped, with 1.967 ns of insertion delay and 0.278 ns of skew after
the tree in each mode. The scan stitch takes the same 8,740 registers as in release
1.2, and ``grk_scan_chains.def`` of run 38 equals that of release 1.2 byte for byte.

4 Sign-off's view of the spares
===============================

One run of ``structure``, ``equiv`` and ``rtl`` was made on the final layout of run
37, with its own output folder (``signoff run signoff/grk.toml --only
structure,equiv,rtl --out build/signoff/spares_logic``). It reported the spare
lockup latches alone::

    FAIL  structure    6 of 7 items passed, 52 s
            fail latch: 92 latches not listed under [[allow]] what = "latch":
            spare_0_0_latch0, spare_0_1_latch0, ... and 87 more
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  rtl          7 of 7 items passed, 926 s
            note: not a full proof: 417 of 29626 compare points rest on 20000
            random cycles (u_mac_array.element_q[42], ... and 414 more)

``signoff/grk.toml`` lists ``spare_*_latch0`` under the allowed latches, with its
reason, and has no other entry for the spares. In the whole sign-off run of run 38
the structure check lists 237 latches, the 144 lockup latches of the chains and the
93 spare latches, and passes.

5 Spare check
=============

``scripts/check_spares.py`` reads a placed or final DEF and the flow's record. It
checks the mix of every cluster and its tie cells, that every input but the diode's
is on a tie net of its own cluster with at most 8 inputs on a tie cell, that every
output and the diode's pin are free, that no spare pin touches a net outside its
cluster (so none is on a chain or a clock net), that every spare is FIXED at its
recorded place, the 250 um cover, the 100 um bound to the four units' ports and the
1% share. It runs in CI on the placed DEF and in ``make checks`` on the final DEF.
On the final DEF of run 38::

    PASS count: 93 clusters, 1860 spares, 558 tie cells, spare area 31891.7 um2
    (35941.4 um2 with the tie cells)
    PASS share: 1860 spares are 2.43% of 76442 cells
    PASS inputs: 3999 tied inputs, at most 8 on a tie cell
    PASS outputs: 1860 outputs and diode pins
    PASS isolation: 558 nets on spare pins
    PASS place: 2418 record rows, 2418 spare and tie cells in the DEF
    PASS cover: farthest cell load_slew8496 at 240.1 um from spare_11_0
    PASS ports: ingest spare_0_4 at 46.7 um, weights spare_11_0 at 47.0 um,
    control spare_4_0 at 33.7 um, lanes spare_8_2 at 31.5 um
    spare check: passed

It failed on two copies of run 37's placed DEF, one with cluster ``spare_5_3``
deleted and one with the output of ``spare_5_3_nand0`` added to a signal net, both
with exit code 1::

    FAIL count: spare_5_3 is in the record but has no cell in the DEF; 91 clusters,
    1820 spares, 546 tie cells, ...
    FAIL place: spare_5_3_tielo0 is in the record, not in the DEF; ...

    FAIL outputs: spare_5_3_nand0 Y is on _000001_ with _057194_ A, ...
    FAIL isolation: spare_5_3_nand0 Y is on _000001_, which reaches _057194_ A; ...

6 Floorplan kept
================

``scripts/compare_floorplan.py`` compares the die, the rows, the macros (master,
place and orientation) and every pin (net, direction, layer, shape, place, in file
order) of two DEFs. Between the final DEF of release 1.2 and that of run 38::

    PASS  die     ( 0 0 ) ( 2407040 1724780 )
    PASS  core    579 equal, in the same order
    PASS  macros  14 equal, in the same order
    PASS  pins    268 equal, in the same order
    floorplan comparison: equal

It failed (exit 1) on a copy of the DEF with the ``axi_aclk`` pin moved by 10 nm,
and stopped with exit 2 on a DEF cut short.

7 Sign-off of release 1.3
=========================

The whole sign-off run of commit e4b3a48, ``make signoff SIGNOFF_FLAGS=--record`` on
layout run 38, passed and wrote the figures of ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  slack        84 of 84 items passed, 608 s
    PASS  power        5 of 5 items passed, 951 s
    PASS  ir           2 of 2 items passed, 1379 s
    PASS  rtl          7 of 7 items passed, 1815 s
    PASS  drc          3 of 3 items passed, 2399 s
    SIGNOFF PASS grk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run passed but one: scan shift, capture and exit
on the final netlist with its spares, MBIST and TAP (5,154 cycles), reset, pivot loop
(9 cycles), floorplan and chains, the spare check, scan wirelength (7.11%),
reachability (12 of 12), clock insertion in all four modes (1.915 ns and 0.330 ns)
and MBIST power (38.08 mW, 0.36% and 0.29% of drop). The read-back of the hand-off
views failed in each of its 12 sessions, with every slack within 1.6 ps of
sign-off's::

    MISS  func slow: check_setup: There are 279 unclocked register/latch pins.
    12 misses, tolerance 5.0 ps

The 279 pins are the clock pins of the 186 spare registers and the gate pins of the
93 spare latches, which are tied low. ``scripts/check_views.py`` now prints a
check_setup warning whose every listed pin belongs to a spare cell as a note, and
still counts it as a miss if one pin does not; a copy of a session's result with one
pin renamed to a design register's gave the miss. ``make views`` then passed on run
38, with a note in each session::

    NOTE  func slow: check_setup: There are 279 unclocked register/latch pins. All are
    spare-cell pins.
    0 misses, tolerance 5.0 ps

The release run was made from a clean clone of commit c0fcf2a beside the lock,
into an empty build folder: ``make signoff SIGNOFF_FLAGS=--release``, started at
21:55 and ended at 23:05 (70 minutes), with exit 0::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 739 s
    PASS  lvs          14 of 14 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 2121 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of its report equals that of the run of commit e4b3a48 but the RTL
simulation's run time. The project's own checks passed on its layout with the same
results as in the run before, the spare check and the read-back of the views (0
misses) among them. The clean build reproduced the synthesized netlist and the
final DEF of layout run 38 byte for byte:

=========================== ================================================================
File                        SHA-256
=========================== ================================================================
``grk/synth/grk.v``         d0f69efd3dfc6c5063e62826ec60da61cd984864798050cf7978c4e49c0c02d5
``grk/final/grk.def``       5baf402c23c52da689e967df3c4ca8c027bbd0ea37851206d3012b3adf36f389
``grk/final/grk.gds``       9e50ef23c011371c10ced06b5e5ca1a799a1707cf2f0ed5e5855eb8764329dfd
=========================== ================================================================

The GDS differs from that of the earlier build only in the write dates of the
library and its 515 structures (``scripts/gds_compare.py``: 13,004,251 records, 0
differing otherwise). The final DEF, and the routed database that the release
commit rebuilds with it, is the start of any metal-only change. Commit c0fcf2a is
tagged ``v1.3``.

8 Before and after
==================

The table below sets release 1.3 (layout run 38, whole sign-off run of commit
e4b3a48) against release 1.2 (layout run 35, release run of commit a380ca8). Power
is at the typical corner on the sign-off workload, slack at the binding corner of
each check, insertion and skew from ``make clock-insertion``.

=============================================== ================ ================
Figure                                          Release 1.2      Release 1.3
=============================================== ================ ================
Placed cells, fillers not counted               76,536           78,860
Spare and tie cells                             none             1,860 and 558
Cell area, placed                               1,188,907 um2    1,214,137 um2
Utilization, final database                     52.1%            52.7%
Die                                             2,407.04 x       the same
                                                1,724.78 um
Setup slack, func, capture and mbist (slow)     +0.045 ns        +0.160 ns
Setup slack, shift (slow)                       +2.363 ns        +2.291 ns
Recovery slack, shift and capture (slow)        +1.180 ns        +1.280 ns
Hold slack, func, shift and capture (fast)      +0.061 ns        +0.041 ns
Hold slack, mbist (fast)                        +0.058 ns        +0.041 ns
Insertion delay of ``clk``, each mode           1.928 ns         1.915 ns
Skew of ``clk``, each mode                      0.343 ns         0.330 ns
Workload power                                  54.62 mW         54.43 mW
Clock network                                   11.23 mW         11.16 mW
Registers and latches                           27.68 mW         27.67 mW
Combinational cells                             9.57 mW          9.45 mW
SRAM macros                                     6.14 mW          6.14 mW
Spare and tie cells                             none             0.44 uW
MBIST power                                     38.28 mW         38.08 mW
Static drop, VDD and VSS, twelve pins           0.57%, 0.48%     0.57%, 0.47%
Scan chains                                     1,093 and 1,092  the same chains
Lockup latches                                  144              144
Scan nets in routed signal wire                 6.88%            7.11%
Routed signal wire                              4,655,387 um     4,657,742 um
=============================================== ================ ================

The clusters cost no timing. The recovery stage's repair ended at +0.177 ns of setup
slack, above its 0.1 ns margin, so its downsizing resized 3,298 cells, which it did
not in release 1.2, and the sign-off setup slack rose to +0.160 ns. Its worst path
is the read of ingest bank 0 into its read register. The worst hold path, at
+0.041 ns, runs from ``path_data[12]`` through its port buffer into a record
register; in release 1.2 it ended at an SRAM's BIST read-enable pin at +0.058 ns.
The spares draw 0.44 uW, all of it leakage, at the typical corner.

9 Unchecked
===========

The points below were not checked, or rest on less than a full check.

* No metal-only change was made on the release 1.3 database, so the procedure of
  the integration notes, section 10.2, and a change's ``[frozen]`` table are
  untried.
* The spare check measures the 250 um bound from cell centres to cluster centres,
  and the bound itself rests on the delay of one 250 um connection at the slow
  corner (specification, section 10.4), not on routed examples.
* The kit's extra DRC rule decks were not run on release 1.3.
* ``make clock-insertion`` ran on the hand-off SPEF of layout run 38, not of run 37,
  the first layout with spares; on run 37 the flow's clock stage and its extracted
  report ran with the same merged script.
* The spare cells are not simulated beyond the netlist simulations of section 7,
  in which they stay held; their tie nets are checked from the DEF alone.
* The first run of the spare check on run 37's final layout was not made; it ran on
  that run's placed DEF, and on the final DEF of run 38.
* The scripts leave spares out by name. A spare that a later change puts to use
  keeps its ``spare_*`` name, so the chain check, the clock report's gate count and
  the proofs' netlist copies would still leave it out; such a change must check its
  used spares itself.
* The reset simulation of ``make checks`` runs on the RTL, as in release 1.2; the
  scan, capture, MBIST and TAP simulations run on the final netlist.
