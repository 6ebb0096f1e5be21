.. ----------------------------------------------------------------------------
.. 007-rtl-freeze.rst
.. Last RTL changes, RTL freeze and the second whole sign-off run
.. ----------------------------------------------------------------------------

==============================================
RTL freeze and second whole sign-off run
==============================================

1 Design
========

Layout run 23 was rebuilt as run 24 on a new machine from an empty build folder,
at commit 511ecdb. Its final report gave the same setup slack (+0.42 ns) and the
scan wirelength script the same 8.32%, so the flow rebuilds its results from the
committed files.

Three reports then called for the last RTL changes, and the scan order was
redone to close the scan wirelength. A whole sign-off run started on run 25
was stopped after 15 minutes, every check that had reported having passed, when
the repeated broadcast of section 2 was found. The RTL was frozen at commit
67d2347, laid out as run 26, and run through sign-off whole at commit 20b4aaf
(section 5).

2 Last RTL changes
==================

Synthesis warned of eight reads in the MAC array that could index past the end
of an array (solution rows, present flags, lane rows and lane totals)::

    Warning: [SV-276] rtl/grk_mac_array.sv:1097: this read of solution_q can pass
    the end of [27:0]: simulation gives x there, the netlist any value

The equivalence proof had to treat the reference's x as don't-care because of
them. Each array is now read through a view padded with zeros to 32 rows or four
lanes (commit f6a6d73). The bench passed unchanged, the warning is gone, and the
proof of the RTL against the stitched netlist passes without the don't-care
option (47 s, then 51 s for the placed netlist).

The pivot-loop monitor written next (section 4) counted 78 column elements per
factorization that reached the lanes a second time. A column element goes to the
broadcast register straight from the issue, but it also travels the element
pipeline, and stage 2 was broadcast whenever no new column element issued. Three
of the repeats a factorization carried the row's first flag and popped the lanes'
row multiplier queue again. The queue was empty at each of them in every bench
run, so the weights stayed bit exact, but another schedule would have lost a
multiplier. A column element at stage 2 is now dropped (commit 67d2347, DR28 of
the review table). The bench passed all 17 items with the same 15,169 update
cycles, and the monitor counts no repeat.

3 Scan order
============

Run 23 ordered each clock branch in serpentine bands of 40 um. The mean distance
between neighbouring scan registers was 29.6 um, and scan nets took 8.32% of
routed signal wire against 8%. ``flow/scan_order.py`` now walks each branch from
register to nearest register and shortens the walk by 2-opt, branches still
following each other nearest first, so the lockup latch count stays at 117. The
table below gives the effect.

========================================= ========= ========= =========
Figure                                    Run 23    Run 25    Run 26
========================================= ========= ========= =========
Mean distance between neighbours (um)     29.6      20.2      19.4
Scan nets in routed signal wire           8.32%     7.08%     6.73%
Routed signal wire (um)                   4,883,844 4,749,353 4,780,845
Lockup latches                            117       117       117
========================================= ========= ========= =========

The run-23 distance was measured on its placed database, and the others after
global placement, where the order is made. In run 26 the hand-off then stopped
with ``chain 7 does not reach scan_out[7]``: the last register of chain 7 also
feeds a functional AND gate, and the trace took that gate for the scan-out gate.
The trace now tries every AND gate on the register's output (commit 20b4aaf).

4 New checks
============

Three simulations were added and each was seen to fail on a bad input.

* ``make mbist-sim`` runs MBIST through the TAP on the netlist of the final
  database. It checks IDCODE and BYPASS, starts MBIST, and reads pass, fail and
  the failing macro over the TAP and the register port. MBIST took 5,154 core
  cycles. A stuck bit in bank C2 (``MBIST_FAULT``) made it fail, and it passed
  when told to expect C2.
* ``make pivot-sim`` binds a monitor to the MAC array in an RTL run of the bench.
  The loop, from the final D_j to the first lane product that uses its
  reciprocal less the cycles held by other work, was 9 cycles in columns 0 to 25
  and 8 in column 26, with the reciprocal register loaded after 5 cycles, in the
  workload, stress, sparse, clamp, imbalance, history and resets runs. A limit of
  8 made it fail. Without the hold correction the first product came 14 to 4,176
  cycles after D_j, since each column waits while the other carrier's column
  runs.
* ``make scan-sim`` now also loads the chains, gives a launch and a capture pulse
  at 7.14 ns and unloads at 40 ns, and asserts the condition of the capture-mode
  multicycle on ``scan_out``. A strobe 20 ns after capture made it fail. On run
  26 it first failed because chain 7 ends on a register at a macro read pin, which
  captures an unknown value as the specification allows. The test now counts
  such an end and requires it to be strobed as unknown.

5 Whole sign-off run
====================

``signoff run signoff/grk.toml --record -j 12`` ran at commit 20b4aaf on run 26.
The results are given below with the figures that the run recorded in
``runs/signoff.csv``.

Every check that reported passed. The table gives each check's items and the
time at which it reported.

=============== ============ ======== ============== ============ ========
Check           Items        Time (s) Check          Items        Time (s)
=============== ============ ======== ============== ============ ========
lock            2 of 2       0        gatesim        24 of 24     1,097
design          14 of 14     4        macros         23 of 23     1,237
size            2 of 2       30       exceptions     3 of 3       1,412
structure       7 of 7       117      mutants        2 of 2       1,434
bench           17 of 17     165      constrained    33 of 33     1,437
placement       3 of 3       188      clocks         44 of 44     1,437
coverage        3 of 3       210      sdc            44 of 44     1,458
antenna         1 of 1       281      power          5 of 5       1,486
equiv           6 of 6       454      ir             2 of 2       1,886
crossings       13 of 13     508      routing        6 of 6       1,936
grid            7 of 7       568      rtl            7 of 7       2,141
parasitics      3 of 3       763      lvs            14 of 14     2,725
electrical      37 of 37     765      drc            not finished
slack           84 of 84     786      corners        18 of 18     804
=============== ============ ======== ============== ============ ========

The DRC decks ran from 12:07. The front-end, back-end and well decks ended with
no marker in their result databases, and extra decks 1, 2, 3 and 5 ended with
``Number of DRC errors for maximum rule set: 0`` after 20 to 45 minutes each.
Extra deck 0 (181 rules, on one core) ended with no error after 15,143 s (4.2
hours). Extra deck 4 (the latch-up rules LU.c and LU.c1, run flat on one core)
was still running after 4.3 hours when this record was written, so the run gave
no verdict, and the goals, faults and record
checks, which come after DRC, had not reported. The goals check will fail on the
locked update-time goal of 12,000 cycles, which is listed in ``signoff/pending``.

The whole run records its figures only when it ends, so a partial run on the same
layout (``--only design,bench,size,placement,routing,slack,clocks,power,ir
--record``) wrote them to ``runs/signoff.csv``. Its checks passed as in the whole
run. The main figures are given below.

=========================== =============================================
Figure                      Value
=========================== =============================================
Setup slack, slow corner    +0.322 ns (A_DOUT[30] of bank I3 to its read
                            register)
Hold slack, fast corner     +0.018 ns
Port skew, ``clk``, func    0.087 ns at the slow corner (limit 0.5 ns)
Power, workload run         64.4 mW (typical corner, 100% of pins annotated)
Static drop, workload       0.60% VDD, 0.57% VSS (limit 1.6%)
Wire length                 4,780,845 um
Cell area                   1,223,870 um2
Cells, size check           63,211 without buffers and ties (locked plan
                            64,000, at most 96,000)
Die                         2,420.96 x 1,736.12 um
=========================== =============================================

6 The project's own checks on run 26
====================================

The project's own checks ran on the final database of run 26.

=============================== ===================================================
Check                           Result
=============================== ===================================================
Scan shift and capture          PASS, chains of 1,093 and 1,092 registers, 17,632
                                bits, ``rst_n`` pulsed, capture test with one
                                unknown chain end
MBIST and TAP                   PASS, 38 checks, MBIST in 5,154 cycles
Reset, four-state               PASS, no control output unknown after reset
Pivot loop (RTL)                PASS, 9 cycles at most
Floorplan                       PASS, 52.3% of the core, die 1.394:1, pins and
                                supply taps on their edges, 8 chains, 117 latches
Scan wirelength                 PASS, 6.73% (limit 8%)
Clock tree, slow corner, late   insertion 1.957 ns, skew 0.432 ns in every mode
derate, extracted               (limits 3.0 ns and 0.6 ns)
MBIST power and drop            42.4 mW, drop 0.43% (``make mbist-power``)
=============================== ===================================================

The workload's power stays the sign-off power, since MBIST draws less.
