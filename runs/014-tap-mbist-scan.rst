.. ----------------------------------------------------------------------------
.. 014-tap-mbist-scan.rst
.. TAP and MBIST status repair, scan checks and release 1.4
.. ----------------------------------------------------------------------------

=========================================================
TAP and MBIST status repair, scan checks and release 1.4
=========================================================

1 Plan
======

Release 1.3 had two defects at the TAP, each against IEEE 1149.1 or the interface:

* Test-Logic-Reset reached through ``tms`` left the MBIST request and the scan-mode
  flop as they were. A run went on after it, MBIST_START and SCAN_MODE still read 1,
  and scan mode left every clock gate open and every SRAM disabled.
* A core reset between the ``tck`` edge that enters Capture-DR and the capture edge
  cleared the MBIST result under the TAP's copy of done, which lags by two ``tck``
  edges, so MBIST_STATUS captured 0x01: done with neither pass nor fail. A request
  still at 1 starts a new run some 80 cycles after the reset, and that run cleared
  the result again.

Two of the project's own checks were weaker than the requirement they report on.
The scan-wirelength figure counted a net only when one of its loads was a scan pin,
so the scan-enable tree between its buffers, buffered scan inputs and the scan-out
paths were left out, and the 7.11% of release 1.3 was a lower bound. The capture
simulation allowed an unknown chain end on up to seven of the eight chains.

The RTL repair is implemented once, as a new layout (release 1.4) through the flow
of release 1.3 with the scan order of section 5. A metal-only change on the release
1.3 database was not chosen, because the restored wirelength figure had to be met
in the same layout (section 5).

2 RTL repair
============

Commit 18d1ef6 changes ``rtl/grk_tap.sv``, ``rtl/grk_mbist.sv`` and
``rtl/grk_top.sv``:

* At the ``tck`` edge whose next state is Test-Logic-Reset, the TAP clears the MBIST
  request, the scan-mode flop and its done block, as ``trst_n`` does. Clearing at the
  edge that enters the state, not in it, leaves them 0 when ``tck`` stops there.
* The MBIST result registers (pass, failed, failing-macro index) have no reset and
  are written only when a run closes without an abort, a cycle before done rises. A
  core reset and a run start leave them as they are, so while the TAP's copy of done
  can still be 1 the fields it captures are those of the finished run.
* The register port reads the result through a new valid flag, reset by the core
  reset and cleared when a run starts, so MBIST_STATUS over the register port keeps
  its documented values after a core reset.
* The crossing entry of the result in ``signoff/grk.toml`` now gives this as its
  reason.

Synthesis of the repaired RTL gives 64,931 cells (release 1.3: 64,452) and 8,791
registers.

3 Tests
=======

Commit a0878f1 extends two runs of the bench (``tb/README.rst``, section 3):

* ``test=tap`` takes the TAP to Test-Logic-Reset by five TMS ones with ``trst_n``
  high: during a run from Run-Test/Idle and Pause-DR, after a finished run from
  Run-Test/Idle and Shift-DR, with the clocks stopped from five states, and with
  ``tck`` stopped from the edge that enters Test-Logic-Reset.
* ``test=mbist_abort`` captures MBIST_STATUS with a six-cycle ``rst_n`` pulse at 18
  successive ``clk`` offsets around the Capture-DR edge and once with ``tck``
  stopped in Capture-DR until the next run has started, and follows each next run to
  its done.

On the RTL of release 1.3, ``test=tap`` failed with 23 errors and
``test=mbist_abort`` with 15; on the repaired RTL both pass. A copy of the repaired
TAP that clears the request one state later (in Test-Logic-Reset, not on entry)
failed only the case with ``tck`` stopped. The locked pending list of the
testbench, whose rows let the new tests stand failing until the repair, was copied
to ``tb/pending`` (commit 24c3aa8) and emptied when both passed (commit 3dba186).
The bench keeps its twelve runs, 17.4 s of simulator time on the RTL.

4 Scan checks
=============

``scripts/scan_wirelength.py`` (commit 5de2a90) now counts, each as a class that it
prints: the chain nets, every net of the repeater trees from ``scan_en`` and from
each ``scan_in`` through buffers and inverters, the scan-out paths, the whole
repeater tree of the scan-mode register, and the branches from a register's Q into
repeaters and hold-delay cells on a scan path. The spares' tied pins are left out.
On bad inputs it failed:

* a copy of a DEF with 10 mm of wire added to one net inside the scan-enable tree:
  FAIL at 8.13%, where the script of release 1.3 passed the same copy at 7.08%;
* a copy whose NETS count disagrees with its statements, and a cut DEF: FAIL.

The capture simulation (``tests/netlist/grk_scan_tb.sv``) now fails on any unknown
chain end, except on a chain whose last register is fed by an SRAM read output. The
netlist export lists those registers from the netlist (commit 12c7d60). It failed
on a netlist copy whose chain 0 ends on a register with an unknown D, and on a run
with the SRAM-read mark of chain 7 cleared.

5 Layout runs
=============

Runs 39 to 45 (``runs.rst``) took the repaired RTL through the flow of release 1.3
and measured each with the restored figure:

============= ================================================================ ======
Run           Change                                                           Scan
============= ================================================================ ======
39            flow of release 1.3 (nearest-neighbour order within each clock   8.01%
              branch)
40            scan-enable tree placed by location; repair rebuilt it           8.30%
41            that tree kept dont_touch                                        8.86%
42            chain ends given to the nearest port pairs                       8.06%
43            repair's scan-enable tree meant to be kept; a script fault left  n/a
              it unrun
44            one walk over all branches, a branch change counted 100 um       7.28%
              longer, 2-opt under the same measure, pieces given to port
              pairs by their ends
45            as 44 with repair's scan-enable tree kept                        7.59%
============= ================================================================ ======

The scan-enable tree is the second class in size (130 mm in run 44); building it by
location or keeping it from repair made it longer, not shorter, so run 44 leaves it
to the flow. The chain nets were the class that the order sets: in run 39 the walk
restarted in each clock branch and ran long between branches. Run 44's single walk
(``flow/scan_order.py``, commit 293222f) cut the chain nets from 196 to 166 mm, with
276 lockup latches where branches change (release 1.3: 144). Run 42 serves as the
figure's failing layout (8.06%, FAIL). Release 1.3 itself, rebuilt from a clean
checkout of commit c0fcf2a into an empty build folder (final DEF SHA-256
5baf402c23c52da689e967df3c4ca8c027bbd0ea37851206d3012b3adf36f389, that of release
1.3), reads 8.17% with the restored count and fails: 192,570 um of chain nets,
129,550 um of scan-enable tree, 17,152 um of scan-in trees, 12,678 um of scan-out
paths, 26,607 um of scan-mode tree and 1,872 um of repeater branches, where the
count of release 1.3 gave 7.11%. Release 1.3 therefore missed the requirement. Run 44 is release 1.4; its figure in the
release run::

    scan-wirelength: chain nets             9017 nets  8713 shared    166262 um  3.49% (whole 1028469 um)
    scan-wirelength: scan-enable tree       1562 nets     0 shared    129973 um  2.73% (whole 129973 um)
    scan-wirelength: scan-in trees            20 nets     0 shared     16513 um  0.35% (whole 16513 um)
    scan-wirelength: scan-out paths           16 nets     0 shared      8044 um  0.17% (whole 8044 um)
    scan-wirelength: scan-mode tree           90 nets     0 shared     24877 um  0.52% (whole 24877 um)
    scan-wirelength: repeater branches        38 nets    28 shared       801 um  0.02% (whole 2283 um)
    scan-wirelength: 10743 scan nets, 8741 of them shared, 346470 um of 4761640 um routed signal wire, 7.28% (limit 8.0%; upper bound 25.41%)

The outline script sizes the die from the synthesized netlist, which grew by 479
cells, so the die of release 1.4 is 2,411.36 x 1,728.56 um (release 1.3: 2,407.04 x
1,724.78 um) and the pins moved with the edges. Chain 6 ends on an SRAM read
register, ``u_ingest.g_bank[3].u_sram.u_port.rdata[46]``, the one unknown end that
the capture simulation allows.

6 Sign-off of run 44
====================

The whole sign-off run of commit 064eefe, ``make signoff SIGNOFF_FLAGS=--record`` on
layout run 44, gave ``SIGNOFF PASS grk: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` and wrote ``runs/signoff.csv``. The project's own checks in
the same run passed: scan shift (17,630 bits), capture (5,481 strobes, one unknown
end at an SRAM read pin) and exit, MBIST over TAP and register port (5,154 cycles,
38 checks), reset, pivot loop (9 cycles), floorplan and chains, spares, scan
wirelength (7.28%), reachability (12 of 12), clock insertion (1.910 ns, 0.324 ns),
MBIST power (39.10 mW, drop 0.42% and 0.33%) and the read-back of the views (0
misses).

7 Release run
=============

The release run was made from a clean clone of commit 42cd654 beside the lock, into
an empty build folder: ``make signoff SIGNOFF_FLAGS=--release``, started at 11:46 and
ended at 12:52 (65 minutes), with exit 0::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  bench        17 of 17 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  crossings    13 of 13 items passed, 340 s
    PASS  slack        84 of 84 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  power        5 of 5 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 1534 s
    PASS  lvs          14 of 14 items passed, 1839 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of run 44's whole sign-off run. The project's own checks
passed on its layout with the results of section 6. The clean build gave a final DEF
whose SHA-256 equals that of layout run 44:

=========================== ================================================================
File                        SHA-256
=========================== ================================================================
``grk/synth/grk.v``         fa411d6fdfffcb6661c80af10a07be8989a795b6a97d46f894ee97b5f56b7e1a
``grk/final/grk.def``       17e2ff8089faebd662504900b7f0c8804de6f378bdd46bc517c7bfec2070becd
``grk/final/grk.gds``       8dd21b3cdb9a36771d69e86ef78c3c533cfc01b46e627eea43f7bfa07473d3bb
=========================== ================================================================

Commit 42cd654 is tagged ``v1.4``. Its final DEF, and the routed database that the
commit rebuilds with it, is the start of any metal-only change.

8 Before and after
==================

Release 1.4 (layout run 44, release run of commit 42cd654) against release 1.3
(layout run 38). Power is at the typical corner on the sign-off workload, slack at
the binding corner, insertion and skew from ``make clock-insertion``.

=============================================== ================ ================
Figure                                          Release 1.3      Release 1.4
=============================================== ================ ================
Synthesized cells                               64,452           64,931
Cell area, placed                               1,214,137 um2    1,236,372 um2
Utilization, final database                     52.7%            53.0%
Die                                             2,407.04 x       2,411.36 x
                                                1,724.78 um      1,728.56 um
Setup slack, func, capture and mbist (slow)     +0.160 ns        +0.309 ns
Setup slack, shift (slow)                       +2.291 ns        +2.762 ns
Recovery slack, shift and capture (slow)        +1.280 ns        +1.770 ns
Hold slack, every mode (fast)                   +0.041 ns        +0.063 ns
Insertion delay of ``clk``, each mode           1.915 ns         1.910 ns
Skew of ``clk``, each mode                      0.330 ns         0.324 ns
Workload power                                  54.43 mW         56.00 mW
Clock network                                   11.16 mW         12.28 mW
Registers and latches                           27.67 mW         28.00 mW
Combinational cells                             9.45 mW          9.57 mW
SRAM macros                                     6.14 mW          6.15 mW
MBIST power                                     38.08 mW         39.10 mW
Static drop, VDD and VSS, twelve pins           0.57%, 0.47%     0.61%, 0.50%
Lockup latches                                  144              276
Scan nets in routed signal wire                 8.17%            7.28%
Chain nets of the scan count                    192,570 um       166,262 um
Routed signal wire                              4,657,742 um     4,761,640 um
=============================================== ================ ================

The worst setup path of release 1.4 runs from ``u_mac_array.load_lane_q[1]`` to
``u_mac_array.u_finish.scale_entry_q[28]``, and the worst hold path from
``s_axi_araddr[5]`` to ``u_axi_regs.araddr_q[5]``. Of the 1.57 mW rise in workload
power, 1.12 mW is in the clock network. ``make power-breakdown`` on the release run,
and the same script on release 1.3 rebuilt from commit c0fcf2a with sign-off's power
check run alone on it (54.431 mW, equal to its record), split it as below:

==================================== ============== ==============
Clock tree, ``make power-breakdown`` Release 1.3    Release 1.4
==================================== ============== ==============
Cells of the tree                    2,915          3,430
Trunk of ``clk``                     374, 4.975 mW  437, 5.366 mW
Behind the lane gates                278, 1.614 mW  350, 2.024 mW
Behind the array control gates       261, 2.030 mW  298, 2.266 mW
Behind the other gates and free      2,002, 2.185   2,345, 2.267
branches, with ``axi_aclk``, ``tck`` mW             mW
Whole tree                           10.804 mW      11.923 mW
Lockup latches and reset             0.092 mW       0.361 mW
synchronizers (registers class)
==================================== ============== ==============

The tree has 515 more cells, mostly 2x buffers (1,357 against 876), and draws
1.12 mW more, 0.80 mW of it in the trunk and behind the lane gates. The 132 added
lockup latches draw some 0.27 mW. Why the tree builder made a larger tree for the
new placement was not examined.

9 Unchecked
===========

* The result fields change only when a run closes, so the TAP's capture stays clear
  of a change as long as ``tck`` gives its synchronizer two edges between a core
  reset and the close of the run that a request left at 1 then starts, some 5,200
  ``clk`` cycles later. ``test=mbist_abort`` runs ``tck`` at 50 ns and stops it in
  Capture-DR until that run has started, not until it closes; no lowest ``tck``
  rate is stated or tested.
* In ``test=tap`` the stopped-``tck`` case counts its 67-cycle limit from the edge
  that enters Test-Logic-Reset, the others from the edge that leaves it. Its
  SCAN_MODE capture with the clocks stopped cannot fail on a TAP that never sets
  the flop; the other SCAN_MODE cases set it first.
* No metal-only change was made on the release 1.3 or 1.4 database, and release 1.4
  is a new layout, so the chip's floorplan changes: die and pins moved by up to
  4.32 um.
* The kit's extra DRC rule decks were not run on release 1.4.
