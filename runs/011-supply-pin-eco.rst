.. ----------------------------------------------------------------------------
.. 011-supply-pin-eco.rst
.. Supply-pin ECO of layout run 26 and release 1.1
.. ----------------------------------------------------------------------------

================================
Supply-pin ECO and release 1.1
================================

1 Cause
=======

Release 1.0 (layout run 26, commit e1ab980) could not be fed by the chip as
delivered. On TopMetal2, the top layer, the VDD edge strap lies between the die edge
and the VSS edge strap on both the north and the south edge, so the middle VSS pin
of each edge lay behind it. No supply pin touched the die edge, and the abstract
carried one obstruction rectangle over the whole die on TopMetal2, so on the
handed-off LEF no supply pin could be reached at all. A trial that changed the grid
script and rebuilt the layout (run 27, record "Closure and release 1.0", section 2)
came out with a new clock tree and routing and broke the slow slew limit on one
net. The fix is therefore a metal-only ECO on the signed-off routed database.

``flow/supply_eco.tcl`` runs in a router session on a copy of release 1.0's
``6_final.odb``. The frozen flow scripts and the RTL are unchanged, and ``make``
rebuilds the release database from them before the ECO (section 7). The ECO's
database, DEF and GDS go into ``build/supply_eco/``, and the GDS is streamed by
the flow's own GDS merge. This is layout run 28 in the table of runs.

2 Edge straps and the ECO's shapes
==================================

The ECO measures the edge straps of the release database first. Its log gives::

    Edge straps south: VDD y 8.340..18.340, VSS y 22.340..32.340, gap 4.000 um over 2270.200 um
    Edge straps north: VDD y 1706.680..1716.680, VSS y 1692.680..1702.680, gap 4.000 um over 2270.200 um

Both straps are 10 um wide, so TM2.bR asks 5 um between them. The release layout
broke this recommended rule by 1.0 um, and the main deck of its sign-off run
reported nothing there. The rule alone, run in KLayout on the release GDS in the
kit's own form (a two-layer separation of TopMetal2 against its lines wider than
5 um), found nothing either, while a space check of the wide lines alone found the
two strap pairs. The deck's form of the rule does not report a pair of wide lines
here, so its clean result on the ECO layout is no evidence of the fix by itself.

The ECO narrows each VDD edge strap by 1.0 um on its inner side, to 9 um, replaces
its five-row TopVia2 arrays with four-row ones, cuts it for 30 um around the middle
VSS pin, runs a 20 um VSS finger through the cut to the die edge, and draws all
twelve pins from the die edge across their strap. The sizes are derived in the
specification, section 11.2. The log gives::

    VDD edge strap south: y 8.340..17.340, 9.000 um wide
    Cut south: x 1204.680..1234.680, finger x 1209.680..1229.680
    TopVia2 under the VDD edge straps: 2 removed in the cuts, 60 narrowed
    Closest space from a pin to the other rail on TopMetal2: 5.000 um

The script stops with an error when a pin or an edge strap lies closer than 5 um to
the other rail. With the narrowing taken out of a copy of the script, it stopped as
intended::

    Closest space from a pin to the other rail on TopMetal2: 4.000 um
    Error: eco_notrim.tcl, 311 a supply pin lies 4.000 um from the other rail, under 5.000 um

The ECO's DEF differs from the release DEF only in the VIAS section (the four-row
array), the pins of VDD and VSS and the special wiring of VDD and VSS. Its GDS,
compared layer by layer with the release GDS as merged shapes, differs only on
TopVia2 (133/0), TopMetal2 (134/0) and the TopMetal2 pin layer (134/2). The other 33
layers are equal.

3 Frozen check
==============

``signoff/grk_supply_eco.toml`` includes the same locked limits and carries the
modes, macros and settings of ``signoff/grk.toml``. Its ``[frozen]`` table starts
from the release DEF, keeps the netlist, placement, base layers, clock tree, ports,
pins, pin order and outline, and lists Metal1 to Metal5, Via1 to Via4 and TopVia1 as
layers that must not change. The ``pins`` item compares the signal pins only, so it
could stay in the list. Its goals bound the cells added, removed, resized and moved
at 0 and the nets rerouted at 2. The whole sign-off run gave::

    PASS  frozen       18 of 18 items passed
            pass netlist: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            ...
            pass layer/TopVia1: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

4 Reachable supply pins
=======================

``scripts/check_reach.py`` reads exactly the LEF that is handed off and decides, for
each supply pin, whether a TopMetal2 path 2 um wide from outside the die meets it
without crossing an obstruction or another net's shape. ``make reach`` runs it on
the hand-off LEF. The results are listed below.

======================================== ========== ========== ==========
Abstract                                 VDD        VSS        Verdict
======================================== ========== ========== ==========
Release 1.0, ``build/grk/handoff``       0 of 6     0 of 6     fail
Release 1.1, ``build/grk/handoff``       6 of 6     6 of 6     pass
======================================== ========== ========== ==========

On release 1.0 every pin lies 8 to 34 um inside the die edge under the bloated
obstruction, so the check reports none, not the four end VSS pins that a chip
strap could have reached by crossing the abstract's obstruction. The release 1.1
abstract is written by the same writer, and ``flow/handoff_lef.py`` then cuts its
TopMetal2 obstruction back around every supply pin. Each pin touches the die edge,
so its own rectangle is its path. CI runs both scripts on small abstracts: the
bloated one and one with a VSS pin covered must fail, and the cut one must pass.
``make views`` compared the new LEF with the GDS and the timing models again:
268 LEF pins, 268 labelled in the GDS, 0 misses.

5 Sign-off before and after
===========================

Both configurations were signed off in the same ``make signoff`` from a clean
checkout (section 7). The figures are compared below.

=============================== ================== ==================
Figure                          Release 1.0        Release 1.1
=============================== ================== ==================
Verdict                         PASS, 30 checks    PASS, 30 checks
Reachable supply pins           0 of 12            12 of 12
Static drop, VDD                0.60% (7.19 mV)    0.71% (8.49 mV)
Static drop, VSS, six pins      0.57% (6.82 mV)    0.56% (6.76 mV)
Static drop, VSS, four pins     0.81% (9.68 mV)    not applicable
DRC, main deck                  no marker          no marker
LVS                             14 of 14           14 of 14
Setup slack, slow corner        +0.322 ns          +0.322 ns
Hold slack, fast corner         +0.018 ns          +0.018 ns
Electrical rules                37 of 37           37 of 37
Cells, wire length              66,861, 4.781 m    66,861, 4.781 m
=============================== ================== ==================

The drop of release 1.0 with only its four end VSS pins fed comes from ``make
supply-drop`` (``scripts/supply_drop.tcl``) on the release layout and the
sign-off run's instance powers, with the two middle VSS pins left unfed. With all
six pins fed the same script gave 7.188 mV on VDD and 6.819 mV on VSS, equal to the
sign-off check's figures, which calibrates it. The sign-off check of the ECO feeds
each rail over its six pin shapes, which now reach the die edge, so its figures hold
with the chip feeding the block at its pins only. VDD rose by 0.11 points, which
the narrower and cut VDD straps and the middle VDD pin's move off its TopMetal1
strap would explain. No run separated the two. The limit is 1.6%.

The ECO's sign-off report gave::

    PASS  ir           2 of 2 items passed
            pass drop/VDD: 0.70758 % (at most 1.6), 8.49 mV at u_mac_array.element_q[272]$_DFF_PP0_ (1395.41, 884.028)
            pass drop/VSS: 0.56317 % (at most 1.6), 6.76 mV at clkbuf_leaf_229_clk (1399.56, 880.363)
    PASS  drc          3 of 3 items passed
            pass deck: ran 590 KLayout rules
    PASS  lvs          14 of 14 items passed
            pass top/grk_top: compared 574908 instances, 80236 nets and 268 ports

Timing, power and the cell figures are equal to the last digit recorded, as a change
of TopMetal2 supply shapes should leave them.

6 Review findings of release 1.0
================================

Release 1.0 gave the core clock's insertion delay as the mean arrival at the
registers, 1.87 ns, which is the figure of the sign-off clocks check. The target is
the largest insertion delay to every sink of ``clk``. ``scripts/clock_insertion.tcl``
(``make clock-insertion``) reads the hand-off DEF and slow SPEF, which come from
sign-off's extraction, and reports the latest and earliest rising-edge arrival at
every register, lockup latch and macro clock pin of each clock, one session a mode.
It fails when a clock net lacks parasitics, and was seen to fail with the ``clk``
net taken out of a copy of the SPEF, where the insertion delay would have read
1.999 ns. On the ECO views it gave::

    clock     registers latches macros unclocked  min_ns  max_ns skew_ns mid_mean mid_skew
    clk            8629     116     18         0   1.646   2.106   0.460    1.868    0.258
    clk       latest   2.106 u_ingest.g_bank[0].u_sram.u_port.u_collar.addr_q[6]$_DFF_PP0_/CLK
    clk       earliest 1.646 u_mac_array.g_bank[1].u_bank.u_macro/A_CLK

The four modes give the same figures, 2.106 ns and 0.460 ns against 3.0 ns and
0.6 ns. The mean of early and late arrival at registers and latches, 1.868 ns,
equals sign-off's mean, which confirms the reading.

``[[retimed]] registers = ["u_ingest.*"]`` sent everything that the ingest's
registers feed to the random runs of the RTL check. Synthesis neither re-encodes
nor merges ingest registers: all 448 register bits of the ingest appear under their
own names in the netlist, and the averaging state keeps the RTL's binary codes in
the transitions checked. The statement of record "First whole sign-off run" to the
contrary was wrong. Only the dirty flags, which reset to 1 and are held as their
complement, cannot pair by name. The RTL check with nothing listed failed (160
register and 32 macro-input points differ), and with ``u_ingest.dirty`` alone it
passed, in both configurations. The points left on random runs, 380 to 416 of
29,623 from one run to the next, are all multiplier, pivot and pulse registers whose
proofs are not decided, as the 417 of release 1.0 were.

7 Clean build and release
=========================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit d7cef69 in a clean clone
with an empty build folder. It synthesized the frozen RTL, laid out release 1.0,
applied the ECO, wrote the hand-off views from the ECO database, ran the sign-off
command on both configurations and then ``make checks`` on the ECO layout. The
release DEF it built equals that of release 1.0 byte for byte, and its ECO DEF
equals that of the working build. The verdicts were::

    SIGNOFF PASS grk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grk_supply_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's goals gave ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 2, and its record check compared the 16
figures recorded from the working build. The project's own checks of the ECO
layout that followed are listed below.

=================================== ===============================================
Check                               Result
=================================== ===============================================
Scan shift and capture, ECO netlist pass, 17,632 bits, 5,481 capture strobes
MBIST and TAP, ECO netlist          pass, 38 checks, MBIST in 5,154 cycles
Reset, RTL                          pass, no control output unknown
Pivot loop, RTL                     pass, loop at most 9 cycles
Floorplan, ECO DEF                  pass, supply VDD and VSS 3 north, 3 south
Scan wirelength, ECO DEF            6.73% (limit 8.0%)
Reachable supply pins, hand-off LEF 12 of 12
Clock insertion, hand-off SPEF      2.106 ns, skew 0.460 ns, every mode
MBIST power and drop                42.40 mW, drop 0.48% VDD, 0.36% VSS
Views read-back                     0 misses within 5 ps, 268 LEF pins in GDS
=================================== ===============================================

Release 1.1 is commit d7cef69. The commits after it complete the records and
documents and change no design, constraint, flow or sign-off file.

8 Unchecked
===========

* Density was not checked, since the layout holds no fill (finding ECO3).
* The kit's extra DRC rule decks were not run on the ECO layout. They ran on release
  1.0 as a record (record "Extra rule decks of DRC"), and the ECO touches no layer
  that the latch-up and front-end decks read, but TopMetal2 rules of the extra decks
  have no result on the new shapes.
* The main deck's TM2.bR check does not see a pair of wide lines (section 2), so the
  5 um space of the ECO rests on the ECO script's own check.
* The reachability check looks at width only. A chip strap must also keep the
  spacing to the neighbouring pin of the other rail, 5.0 um at the middle of each
  edge, which is the chip's to check.
* The cause of the 0.11-point rise of the VDD drop was not separated by a run.
