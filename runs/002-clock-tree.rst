.. ----------------------------------------------------------------------------
.. 002-clock-tree.rst
.. Clock trees of the core, register port and TAP clocks
.. ----------------------------------------------------------------------------

===========
Clock trees
===========

1 Design
========

Runs 5 to 7 took the placement of run 4 (77,600 cells, two lanes, scan
stitched) through the clock tree stage. Runs 14 and 18 took the netlist of
commit c0b947b (66,600 cells) through the same settings, runs 20 to 22 that
of commit 97b35bb and run 23 that of commit 29d9a01; run 23 is the layout
handed off. Every figure below
is at the slow corner with the 5% late derate and placement parasitics, as
``flow/clock_report.tcl`` measures it over all registers, the 116 lockup
latches and the 18 macro clock ports. The four modes gave the same figures
in every run, since no case analysis of a mode cuts a clock path.

2 First tree
============

Run 5 built the trees with a buffer spacing of 100 um, which the tree builder
raised to its least of 151 um, and a skew bound of 0.25 ns. The clock report
failed on four counts::

    clk   min 2.712  mean 2.885  max 2.959  skew 0.247 ns
    axi_aclk mean offset -2.483 ns, limit +-0.30
    FAULT: clock gate u_mac_array.u_solve_gate.u_cell drives 1902 registers, over 512
    FAULT: clock gate u_mac_array.g_lane_gate[0].u_gate.u_cell drives 631 registers, over 512
    (and g_lane_gate[1] 631, u_pulse.u_datapath_gate 674)

The insertion delay passed by 41 ps only. The tree had 37 levels and 2,867
buffers, with chains of single-fanout inverters from the root: the short
spacing repeated the long trunk, and the branches behind the solver's gate of
1,902 registers took 1.23 ns below the gate against the plan's 1.0 ns. The
register port's tree had no link to the core tree and ended 2.5 ns earlier.
Setup after repair was -0.03 ns.

3 Trials
========

The table below gives the trials of run 6 on the placed database of run 4,
each a tree alone without timing repair. Gate copies split every clock gate of more than
512 registers by place before the tree is built (``flow/cts_gates.tcl``).

===== =============== =========== ====== ===== ========= =========
Trial Spacing (um)    Gate copies Levels Skew  Insertion Result
===== =============== =========== ====== ===== ========= =========
t1    default         tool option 11     0.276 2.221     gates over 512
t2    250             tool option 25     0.240 2.448     gates over 512
t3    400, skew 0.4   tool option 18     0.427 1.984     gates over 512
t4    default         script      11     0.263 2.165     pass
t5    800             script      13     0.272 2.321     pass
t6    1,500           script      11     0.263 2.165     pass
===== =============== =========== ====== ===== ========= =========

The tree builder's own gate cloning copied no gate, since synthesis marks the
gates untouchable, so the copies are made by the script. A spacing of
1,500 um gives the same tree as the builder's default, and is set explicitly.

4 Fix
=====

The clock tree stage now copies the four large gates (two, four, two and two
groups of at most 476 registers), builds the trees with clusters of eight and
a spacing of 1,500 um, and delays the register port's tree at its root by
delay cells and a trim buffer until its mean arrival lies within 0.05 ns of
the core tree's mean (``flow/cts_post.tcl``). The constraints are then read
again, so the port budgets count from the built tree, and timing is repaired.

===================== ======== ======== ======== ======== ==========
Figure                Run 5    Run 7    Run 14   Run 18   Limit
===================== ======== ======== ======== ======== ==========
Insertion delay (ns)  2.959    2.203    1.971    2.093    3.0
Skew (ns)             0.247    0.282    0.304    0.285    0.6
axi_aclk offset (ns)  -2.483   +0.067   -0.040   -0.022   +-0.30
Largest gate (regs)   1,902    476      392      392      512
Setup slack (ns)      -0.03    +0.23    +0.38    +0.48
Hold slack (ns)       +0.10    +0.10    +0.10    +0.10    margin 0.1
===================== ======== ======== ======== ======== ==========

5 Routed tree
=============

From run 20 on, the clock report also runs on the routed database with
extracted parasitics. On run 20 the register port's tree, balanced at the
tree stage to 0.11 ns after the core's mean, ended 0.29 ns after it once
routed, against the limit of 0.30 ns: the core tree's mean fell by 0.19 ns
from the placement estimate to the extraction, and the register port's tree,
mostly delay cells, by 0.01 ns. The delay stages now end with buffers
(run 21), and the figures below are those of run 23, the layout handed off,
in every mode. From run 22 on, the tck port's nine leaf buffers are split
over two buffers, since the fanout limit of 8 holds at the clock ports too.

===================== =========== ========== ==========
Figure                Tree stage  Routed     Limit
===================== =========== ========== ==========
Insertion delay (ns)  2.120       1.993      3.0
Skew (ns)             0.307       0.375      0.6
axi_aclk offset (ns)  +0.006      +0.152     +-0.30
===================== =========== ========== ==========

6 Checks and open points
========================

The clock report was seen to fail on a bad input: on the placed database of
run 4, without a tree, it measured an insertion delay of 76.5 ns and a skew
of 73.0 ns and exited with an error. The figures rest on placement
parasitics up to run 19; the sign-off command's ``clocks`` check judges the
routed tree as well. The copies of a clock gate enter no scan-chain decision,
since the chains are stitched at placement against the original gates; the
shift paths between copies are timed and repaired like other paths.
