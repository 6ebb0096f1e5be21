.. ----------------------------------------------------------------------------
.. 012-power-recovery.rst
.. Power recovery of the frozen RTL and release 1.2
.. ----------------------------------------------------------------------------

=================================
Power recovery and release 1.2
=================================

1 Where the power went
======================

Release 1.2 is a new layout of the RTL frozen at commit 67d2347, made to bring the
sign-off workload power from the 64.44 mW of release 1.1 to at most 58.0 mW at the
same targets. ``make power-breakdown`` (``scripts/power_breakdown.py``) splits the
sign-off power of a run by class, as sign-off forms the classes, and by unit, and
finds every register's enable in the netlist with the workload's load fraction. On
the whole sign-off run of release 1.1 (commit d7cef69) it gives the classes below,
which match sign-off's to the microwatt.

===================== ======= ====== =========
Class                 mW      Share  Instances
===================== ======= ====== =========
Clock network         15.296  23.7%  2,029
Registers and latches 33.215  51.5%  8,907
Combinational         9.781   15.2%  563,958
SRAM macros           6.149   9.5%   14
Total                 64.442         574,908
===================== ======= ====== =========

The units are listed below, in mW. The clock tree takes its own row; the clock
gates of a unit count to it.

==================== ====== ========= ============= ====== ======
Unit                 Clock  Registers Combinational SRAM   Total
==================== ====== ========= ============= ====== ======
Ingest               0.010  2.693     0.146         0.169  3.018
Record intake        0.195  0.340     0.057         0      0.591
Pulse builder        0.025  3.833     0.796         0.862  5.515
MAC lanes            0.024  7.987     5.420         0      13.431
Pivot unit           0.005  0.710     0.333         0      1.048
Solution stage       0      2.241     0.392         0      2.633
Covariance banks     0.049  1.542     1.157         5.106  7.855
MAC array control    0.020  11.128    1.458         0      12.606
Weight buffer        0.004  1.308     0.004         0.012  1.328
Sequencer            0      0.667     0.007         0      0.674
Register port        0      0.328     0.002         0      0.330
TAP                  0      0.053     0             0      0.053
MBIST controller     0      0.304     0             0      0.304
Clock tree           14.964 0         0             0      14.964
==================== ====== ========= ============= ====== ======

Of the 8,790 registers, 3,527 have an enable, and 3,334 of those sit in groups of
at least four bits that share one. These draw 13.96 mW and load in 6.0% of the
cycles on average. 6,471 registers sit behind an RTL clock gate, which the workload
holds open, since it runs two updates back to back. The largest groups are the MAC
array's parameter set (81 bits, loaded once an update), the pivot's reciprocal
registers (67 bits, 0.3% of cycles), the ingest queue (73 bits, 5.8%) and the weight
buffer (50 and 38 bits, under 0.3%). Behind RTL gates, the pulse builder's noise
queue (132 bits, 4.4%), the lanes' totals (about 70 bits a lane, 5%) and the
solution stage's differences (86 bits, 0.6%) stand out. Gating the groups outside
the RTL gates was estimated at 6.85 mW, from each flop's clock energy and its share
of the leaf clock driver less the new gates' own (an estimate, not a measurement).

2 Parasitics fitted to sign-off
===============================

The flow estimated wires with the platform's layer values, and the router's
extraction after routing read about a sixth of sign-off's resistance. The cause is
the platform's via values: ``set_layer_rc -via ... 2.0E-3`` without a corner writes
2 ohm into the database's cut layers, a tenth of the kit's 20 ohm, and the router's
extraction takes its via resistance from there. With the kit's cut values the
router's extraction gives 0.996 of sign-off's resistance. ``flow/extract_signoff.tcl``
extracts a DEF as sign-off does and gives sign-off's SPEF of release 1.1 line for
line, and ``flow/parasitics.tcl`` holds the same extraction for the router's own
sessions.

``scripts/fit_rc.py`` fits each layer's resistance and capacitance and each via
layer's resistance per corner to sign-off's slow and fast SPEF of release 1.1, on
80% of its 78,182 routed signal nets (seed 1), and checks them on the other 15,636.
It wrote ``flow/rc_fitted.tcl``, which the flow reads as ``LAYER_PARASITICS_FILE``
from placement on. It is regenerated from a build and sign-off run of commit d7cef69
with::

    python3 scripts/fit_rc.py --def build/grk/final/grk.def \
      --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
      --corner slow=build/signoff/grk/parasitics/slow_1p08V_125C.spef \
      --corner fast=build/signoff/grk/parasitics/fast_1p32V_m40C.spef \
      --platform $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
      --steiner STEINER.spef --signal-layers Metal2-Metal5 --label "release 1.1" \
      --out flow/rc_fitted.tcl

where ``STEINER.spef`` is the placement estimate of the same DEF at 1 ohm and 1 fF a
micrometre written by ``scripts/rc_correlation.tcl`` (step ``lengths``). The fitted
values at the slow corner are below; the fast corner has the same resistance and
0.786 times the capacitance.

======== ============= =========== ============ ==========
Layer    R, platform   R, fitted   C, platform  C, fitted
         (ohm/um)      (ohm/um)    (fF/um)      (fF/um)
======== ============= =========== ============ ==========
Metal2   2.535         0.443       0.169        0.149
Metal3   1.543         0.443       0.183        0.189
Metal4   0.631         0.432       0.166        0.158
Metal5   0.684         0.440       0.086        0.144
Via1-4   2.0 a cut     20.0-20.2   --           --
======== ============= =========== ============ ==========

On the held-out nets the mean absolute error of net resistance fell from 60.0% to
0.2% with routed lengths, and from 61.1% to 31.7% with the placement estimate's
lengths; that of net capacitance from 18.0% to 15.2% at the slow corner and from
33.9% to 15.2% at the fast one. The flow's estimate against sign-off on release 1.1
is below, at each corner in its own session (``scripts/rc_correlation.tcl``). The
placement estimate is what placement, the clock tree, repair and hold repair use.

=============================== ======== ========== ========= ================
Figure                          Sign-off Placement, Placement Global route,
                                         platform   fitted    fitted, slow for
                                                              both corners
=============================== ======== ========== ========= ================
Setup, func, slow (ns)          +0.322   +0.035     +0.161    +0.240
Setup, shift, slow (ns)         +1.172   +0.380     +0.527    +0.814
Setup, func, fast (ns)          +0.996   +0.989     +0.992    +0.991
Hold, func, fast (ns)           +0.018   +0.063     -0.021    +0.033
Hold, func, slow (ns)           +0.110   +0.026     -0.018    +0.181
Hold, mbist, fast (ns)          +0.058   +0.101     +0.071    +0.070
Latest clk arrival, slow (ns)   2.106    2.081      2.151     2.304
Latest clk arrival, fast (ns)   0.905    1.044      0.907     1.002
Earliest clk arrival, slow (ns) 1.489    1.596      1.579     1.613
=============================== ======== ========== ========= ================

The 20 pins of least slew slack are all SRAM inputs; against sign-off's worst
0.305 ns (slow) and 0.141 ns (fast) the placement estimates read 10 to 28% low. The
global-route stage keeps the slow corner's fitted values for both corners: as soon as
any value carries a corner, the router's estimate on global routes falls back to
routes through gcell centres, which read 81% more net capacitance than sign-off on
average. Without the corner, the same values read 3% more.

3 Clock gating
==============

Three ways were tried before the one released.

**Synthesis's own gating** (layout run 29). ``set_clock_gating`` with the kit's gate,
512 registers a gate, the TAP and the registers behind RTL gates excluded, gave 3
gates on 17 register-port bits and none in the core. The cause is the scan bypass of
the reset synchronizers, ``rst_n = scan_mode ? rst_in_n : stage2``, whose select is
the TAP's scan-mode register on ``tck``: synthesis takes the clear of every core
register for one where two clocks meet, and keeps the multiplexer of an enable behind
a clear that is neither timed nor a reset. With the bypass taken out of a scratch
copy of the RTL, for diagnosis only, the same script gave 155 gates on 1,048 bits.
No setting of synthesis changed the count, and the RTL is frozen. Run 29 drew
62.69 mW, the gain coming from the new tree and layout.

**A gating step ahead of synthesis, whole design** (runs 30 and 31). Yosys puts the
kit's gate on every enable shared by four bits or more on the ``clk`` and
``axi_aclk`` trunks (``flow/clock_gating.tcl``) and writes the gated design, which
synthesis then builds. It gated 860 bits, and run 30 drew 57.99 mW. But passed
through the step's text, the MAC array's own logic came out of synthesis some 8,000
cells larger: 73,578 cells and 1,963,550 um2 of cells and macros against 66,457 and
1,896,312, which set a die of 2,457.92 x 1,762.58 um, 4,332,300 um2, over the locked
limit of 4,204,000 um2. With the fitted parasitics and the recovery stage (run 31)
the clock tree took 4x to 16x buffers where it had taken inverters, and the power
rose to 60.22 mW.

**The MAC array kept as RTL** (run 32). The step reads the MAC array as a box and
keeps its RTL, and gates the lanes and the solution stage in modules of their own,
behind their RTL gates. 65,311 cells and 58.32 mW, but shift and capture missed
recovery by 0.87 ns on the reset tree from ``rst_n``: the flow's constraints held
scan mode at 0, which hid the scan bypass, and the recovery stage had taken buffers
out of that tree. The flow's constraints now leave scan mode free, with its own
paths into the core untimed and the capture mode's multicycle on ``scan_out``.

The released step also gates the pulse builder's datapath registers behind its RTL
gate, and leaves the register port plain, since its gates made its tree 0.35 ns later
than the core's, against the 0.30 ns allowed. Its netlist has 64,466 cells,
1,879,972 um2 of cells and macros, and 58 new gates over 1,273 registers
(specification, section 9): ingest 16 gates and 235 registers, record intake 3 and
51, pulse builder 11 and 349, lanes 12 and 240, solution stage 7 and 283, weight
buffer 2 and 55, sequencer 3 and 48, MBIST controller 2 and 12. Two more gates lost
their registers to synthesis and are removed by the floorplan. The gated design is
proved against the RTL by sign-off's RTL check, and CI proves the synthesized netlist
against the placed one (``tools/README.rst``, section 5).

4 Clock tree leaves
===================

On run 32 the clock network drew 13.75 mW, and its leaf drivers, one for each
cluster of up to eight sinks, 8.81 mW of it. The tree builder had driven the clusters
with 4x to 16x buffers and inverters (567 4x buffers, 460 4x inverters, 97 8x
inverters, 74 8x and 30 16x buffers among the leaves). The clusters are now driven by
the kit's 2x buffer or inverter (``CTS_SINK_BUFFERS``). On the same netlist the
workload power fell from 57.26 to 54.50 mW (runs 33 and 34), and the clock
buffers' share from 13.3 to 10.7 mW.

5 Outline and supply pins
=========================

The outline is derived from the gated netlist at 52% and 1.4:1 (specification,
section 10.1): a core of 2,387.04 x 1,704.78 um and a die of 2,407.04 x 1,724.78 um,
4,151,600 um2, 1.2% under release 1.1's. The final database fills 52.1% of the core,
and the floorplan check passes.

The power-grid script now draws the twelve supply pins at the die edge with the sizes
of release 1.1. The edge straps stay 10 um wide with 5.0 um between them, so their
TopVia2 arrays keep five cut rows, and each VDD strap is cut for a 20 um VSS finger
at the middle of its edge. The script stops if two wide TopMetal2 shapes of the two
rails lie closer than 5 um. On a scratch copy with the gap set to 4 um it stopped
with "wide TopMetal2 shapes of two rails are 4.000 um apart, under 5.000 um". The
ECO stage and its sign-off configuration are retired, and release 1.1 is rebuilt at
its commit.

6 Clock tree and scan
=====================

After clock tree synthesis, with placement parasitics, ``clk`` reaches its latest
sink at 1.968 ns and its earliest at 1.657 ns, a skew of 0.311 ns, in each mode;
routed and extracted as sign-off extracts, 1.931 ns and 0.340 ns. The second gates
behind the lane, solution-stage and pulse-datapath gates therefore leave 0.26 ns of
the 0.6 ns skew limit, and they stay. On the hand-off parasitics
``make clock-insertion`` gives 1.928 ns and 0.343 ns in each of the four modes, over
8,629 registers, 143 lockup latches and 18 macro clock pins: the latest sink is a lane
register behind its lane gate and a gate of the gating step, the earliest a weight
bank's macro clock pin at 1.585 ns. Hold at the fast corner is met with +0.058 ns in
the mbist mode, at an SRAM's BIST read-enable pin, and +0.061 ns in the other modes.

The stitching and the chain check use one definition of a top-level branch, the
clock port or the first gate below the trunk. The eight chains hold 1,093 or 1,092
registers each, with 144 lockup latches between 145 clock branches, and scan nets
are 6.88% of the routed signal wirelength (``scripts/scan_wirelength.py``). The scan
simulation of the final netlist now also leaves scan mode through the TAP, reads the
scan-mode register back and checks ``scan_out``. On a copy of the netlist whose
scan-mode register had its data input tied to 1 it failed with "exit FAIL, scan mode
reads back 1 and scan_out is 10110100 after writing 0".

7 Recovery after routing
========================

``flow/recover.tcl`` runs on the routed database with sign-off's parasitics. Of the
buffers and delay cells on data nets, it kept 506 that hold needs (hold slack through
the cell under its own delay plus 0.05 ns at either corner), 956 that setup needs, and
4,944 that the slew and load limits or an SRAM pin need, and took out 2,373. Repair
then added 211 cells again (180 after the removal, among them 97 hold buffers, and 31
after routing) and resized 99. The downsizing step (``repair_timing
-recover_power``) resized no cell on this layout, because the flow's worst setup slack
after repair, 0.058 ns, stayed under the 0.1 ns that it keeps. On run 32, whose
constraints still hid the scan bypass, it had resized 3,822. The ECO after it added
11 cells for hold.

8 Sign-off of release 1.2
=========================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 2ca8627 in a clean clone into an
empty build folder in 83 minutes: the gating step, synthesis, the layout with the
recovery stage, the hand-off views, the sign-off command and the project's own
checks, after which make ended with exit 2 for the sign-off verdict. Its DEF came
out byte for byte as that of the development build, whose whole sign-off run
recorded the figures in ``runs/signoff.csv``, and the record check passed. The verdict line was::

    SIGNOFF FAIL grk (not signed off): 29 passed; failed: gatesim; not applicable:
      frozen, rebuilt, levels, faults

A release run allows no open item, so the listed runs fail it. Its figures were::

    figures: bench_update_cycles=15169 bench_mbist_cycles=5150 synth_cells=64452
    die_area_um2=4.1516e+06 core_area_um2=4.0595e+06 cell_area_um2=1.1889e+06
    wire_length_um=4.6554e+06 power_mw=54.623 period_ns=7.14 setup_slack_ns=0.045376
    hold_slack_ns=0.05817 timed_endpoints=99488 exceptions=17 excepted_endpoints=16996
    max_delays_ns=7.14 multicycles=9

The four goals pass: workload power 54.62 mW against 58.0, die area 4,151,614 um2
against 4,204,000, update time 15,169 cycles against 17,000 and MBIST 5,150 cycles
against 20,000. Every check passed but ``gatesim``, whose twelve runs of the
synthesized netlist from the second random start fail alike::

    fail synth/test=workload: fails from seed2: BENCH FAIL: 1 errors in test workload,
      after: [11000] ERROR: unexpected weight d914cda6 exponent -23 index 10 carrier 0

The error comes at 11 ns, in the first clock cycles after power-up. A waveform of the
RTL bench from Verilator seed 24 shows the cause. ``wgt_valid`` powers up at 1, and at
the first ``clk`` edge (3.57 ns) the testbench drives ``wgt_ready`` to 1, because its
consumer mode, declared without a start value, powers up at a value other than
stopped. The core reset asserts through the two-flop synchronizer and clears
``wgt_valid`` only at 10.71 ns, so the bench takes a weight of powered-up register
values and reports it once its checks arm. The RTL bench does the same from seed 9 of
16 tried, and release 1.1's synthesized netlist from seed 11 of 16; release 1.1's
sign-off starts did not hit it. The final netlist passes from all four starts. The
testbench was locked and the RTL frozen, so the twelve runs were listed in
``signoff/pending`` and release 1.2 was not signed off by this run. The chip's
combiner must ignore ``wgt_*`` while ``rst_n`` is low (integration notes, section 9).
Section 9 gives the bench's fix and the release run that signed release 1.2 off.

The project's own checks then passed on the layout: scan shift, capture and exit
(17,632 bits, 5,481 capture strobes), MBIST and TAP (5,154 cycles), reset, pivot loop
(9 cycles), floorplan, scan wirelength (6.88%), reachability (12 of 12 pins), clock
insertion (1.928 ns, 0.343 ns, all modes), MBIST power (38.28 mW, 0.36% and 0.30%
drop) and the read-back of the hand-off views (0 misses, 268 LEF pins labelled in the
GDS).

The kit's extra DRC rule decks ran three times on copies of the final layout (``make
drc-extra``, which turns the extra rules on and raises the patience to 20 in a copy
of the sign-off configuration, and runs the sign-off command's DRC alone with
``-j 8``; the command runs four decks at a time). The table gives each deck's run
time in each attempt, from the decks' command and log files and the kit's own
``completed in`` lines, and its markers.

* Attempt 1 started at 07:49 of a session, beside the release run, on the
  development build's layout, whose DEF the release run's equals byte for byte.
  Decks 0, 3, 4, front and wells had not ended when the record was first written,
  and their results were not read before that session ended.
* Attempt 2 started at the beginning of the next session (decks from 09:46), on the
  layout rebuilt at commit c828127, which changes no design, constraint or flow file
  from commit 2ca8627. The machine was shut down at about 12:05, with decks 0 and 4
  still running after 2.3 hours. Its logs went with the machine; the times below
  were read from them while it ran.
* Attempt 3 started at the beginning of the session after (layout from 12:08, decks
  from 12:32), on the layout rebuilt at commit 806d4f3 into an empty build folder.
  The copied DEF has SHA-256 ``6babcdb2...8e94f0`` and the GDS ``39633e1f...16efc``
  (``layout.sha256`` beside the copy). The flow's logs give the record's figures for
  this build: 64,466 synthesized cells, 2,373 buffers and delay cells taken out
  with 506, 956 and 4,944 kept, and 180 cells added by the repair after removal.

========== ==================================== ========== ========== ========== =======
Deck       Rules                                Attempt 1  Attempt 2  Attempt 3  Markers
========== ==================================== ========== ========== ========== =======
back       main deck, back-end rules            16 min     862 s      975 s      0
front      main deck, front-end rules           not read   1,028 s    1,123 s    0
wells      main deck, well rules                not read   1,100 s    1,188 s    0
extra 0    179 rules (seal ring, implants,      not read   > 2.3 h    15,717 s   0
           pads, devices and others)
extra 1    LU.a                                 35 min     2,247 s    2,316 s    0
extra 2    LU.d                                 36 min     2,322 s    2,342 s    0
extra 3    LU.d1                                not read   2,085 s    2,222 s    0
extra 4    LU.c, LU.c1 (latch-up)               not read   > 2.3 h    > 4.8 h    none
extra 5    88 rules (slits and metal fill)      18 min     1,073 s    1,201 s    0
========== ==================================== ========== ========== ========== =======

In attempt 3 the main deck's three parts and decks 1, 2, 3 and 5 found no marker, as
in attempt 2. Deck 0 took 4.37 hours and found no marker. Deck 4, the latch-up rules
LU.c and LU.c1, had not ended after 4.8 hours, at 17:20, and no result of these two
rules exists for release 1.2, as for release 1.0, where it ran past 5.1 hours.
Density is not checked, since no fill is drawn.

9 Release run with the bench's reset contract
=============================================

The synthesized netlist's runs of section 8 failed because the testbench broke the
reset contract of the weight port, not because of the design. The contract, in the
bench's port rules and the integration notes, section 9, is that the core reset
acts from the third ``clk`` edge after ``rst_n`` falls and that the chip's combiner
ignores ``wgt_*`` while ``rst_n`` is low. The bench's consumer instead drove
``wgt_ready`` from the first edge after power-up and took the weight that the
powered-up registers offered. Sign-off's gate-level rules also say that a bench
judges no output before reset has acted. The RTL stays frozen at commit 67d2347 and
the layout of run 35 stays as it is.

9.1 The fix
-----------

Commit a380ca8 changes the consumer of ``tb/grk_tb.sv`` and nothing else in the
bench: while ``rst_n`` is low it takes no weight, marks none as offered, and drives
``wgt_ready`` low. The random draw of the random consumer mode is still made in every
cycle, so the bench's random sequence is as before. The stalled-weight checks, the
port rules (``wgt_valid`` 0 from the third edge in reset), the unexpected-weight and
order checks, the latency figure and every test are unchanged. The whole diff of the
file is::

    @@ -529,7 +529,7 @@ module grk_tb;
         end
         weight_offered = 1'b0;

    -    if (wgt_valid === 1'b1 && wgt_ready === 1'b1) begin
    +    if (rst_n === 1'b1 && wgt_valid === 1'b1 && wgt_ready === 1'b1) begin
           carrier = weight_position / 28;
           index   = weight_position % 28;
           last    = weight_position == WEIGHTS - 1;
    @@ -559,7 +559,7 @@ module grk_tb;
             end
           end
           weight_position = last ? 0 : weight_position + 1;
    -    end else if (wgt_valid === 1'b1) begin
    +    end else if (rst_n === 1'b1 && wgt_valid === 1'b1) begin
           weight_offered = 1'b1;
           offered_word   = weight_word();
         end
    @@ -569,6 +569,11 @@ module grk_tb;
           CONSUMER_RANDOM: wgt_ready <= random_below(100) < consumer_percent;
           default:         wgt_ready <= 1'b0;
         endcase
    +    // Reset contract: while rst_n is low the consumer takes no weight and holds
    +    // wgt_ready low. The draw above is kept, so the random sequence is as before.
    +    if (rst_n !== 1'b1) begin
    +      wgt_ready <= 1'b0;
    +    end
       end

The same commit empties ``signoff/pending``, whose only row listed the failing
runs, and adds ``scripts/bench_seeds.py``. That script reads the command lines that
the sign-off command leaves beside the logs of its RTL bench runs
(``run.*.log.cmd``), runs every test again from each seed asked for, and prints a
row a test with the seeds that failed. With ``--random-start`` every register and
memory of the model starts at a value drawn from the seed, as in sign-off's
gate-level runs; without it they start at 0 and the seed draws only the bench's own
random values. A run passes only with exit 0 and ``BENCH PASS`` in its log.

9.2 The failure before the fix and after it
-------------------------------------------

The runs below used the layout rebuilt at commit 806d4f3 (section 8, attempt 3),
whose synthesized netlist is the one of run 35. Before the fix, at commit af98194,
``signoff run signoff/grk.toml --only gatesim -j 6 --out build/signoff/gs_before``
gave ``OPEN gatesim 12 of 24 items passed``: the twelve runs of the synthesized
netlist failed from the second start, as in section 8. The command line beside the
log of the workload run from that start is::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 \
      build/signoff/gs_before/gatesim/synth/obj/bench +verilator+seed+1 +test=workload \
      +period_ns=7.14 +verilator+rand+reset+2 +verilator+seed+2

and its log says::

    [11000] ERROR: unexpected weight d914cda6 exponent -23 index 10 carrier 0
    BENCH FAIL: 1 errors in test workload

The RTL bench of a sign-off run of the same bench (``build/signoff/grk/bench``),
run by ``python3 scripts/bench_seeds.py build/signoff/grk/bench --seeds 9
--random-start``, which runs ``obj/bench +verilator+seed+9 +test=workload
+period_ns=7.14 +verilator+rand+reset+2`` among others, gives::

    [11000] ERROR: unexpected weight ca82afd2 exponent 8 index 26 carrier 0
    BENCH FAIL: 1 errors in test workload

After the fix, at commit a380ca8, ``signoff run signoff/grk.toml --only
bench,gatesim -j 6 --out build/signoff/gs_after`` passed the bench (17 of 17) and
all 24 gate-level items of the synthesized and final netlists, from the three random
starts and from all ones; its one failed item was the pending row, under which
nothing failed any more. The same two command lines, on the benches of that run,
print ``BENCH PASS``.

The RTL bench ran from 32 seeds on each of its twelve runs, before the fix (bench of
commit 806d4f3) and after it (bench of commit a380ca8):

=========================================== ============ ============ ======================
Bench and start                             Runs passing Seeds        First error
                                                         failing
=========================================== ============ ============ ======================
Before, start at 0                          384 of 384   none
Before, random start                        334 of 384   9, 19, 24,   unexpected weight at
                                                         25 in every  11 ns
                                                         run; 17 and
                                                         22 in
                                                         ``test=axi``
After, start at 0                           384 of 384   none
After, random start                         382 of 384   17 and 22 in see below
                                                         ``test=axi``
After, random start, scratch RTL: the       384 of 384   none
core reset synchronizer starts released
After, random start, scratch RTL: the       166 of 384   18 of 32 in  unexpected weight at
weight-port valid register without reset                 each run, 20 68 ns
                                                         in
                                                         ``test=axi``
=========================================== ============ ============ ======================

The fixed bench fails on a scratch copy of the RTL whose weight-port valid register
(``wgt_valid`` in ``rtl/grk_weights.sv``) loses its reset: the register keeps its
powered-up 1 through the reset, and the weight is offered once ``rst_n`` rises.
From seed 9 with a random start the workload run prints::

    [68000] ERROR: unexpected weight ca82afd2 exponent 8 index 26 carrier 0
    BENCH FAIL: 1 errors in test workload

Sign-off's own RTL bench run, which starts at 0, passes that scratch copy (17 of 17),
since the register then starts at 0. Neither scratch copy is committed.

The two RTL runs of ``test=axi`` that fail after the fix from random starts, from
seeds 17 and 22, failed before it as well. Seed 17 reads ``00000008`` from STATUS and
``00000036`` from CLAMP_COUNT just after power-up, where the bench expects 0, and seed
22 sees no weight of the update after the refused one. A waveform of seed 17 shows
the cause in the RTL simulation. The core reset synchronizer's second flop draws 0
at the start, so the core reset is low from time 0 and never falls. The pivot
reciprocal's clamp register, reset asynchronously, drew 1, and its clock gate stays
closed during the reset, so the register sees neither a clock edge nor a falling
reset edge and keeps its 1; ``clamp_event`` then counts at every cycle. A cell's
asynchronous reset acts on its level, so the netlists do not do this, and every
gate-level run passes. With a scratch copy whose synchronizer flops start at 1, so
that the simulator sees the core reset fall at the second edge, all 384 random-start
runs pass. The two runs stay listed as misses of the RTL simulation from random
starts (section 11); sign-off runs the RTL bench from a start at 0.

9.3 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran at commit a380ca8 in a clean clone into
an empty build folder, started at 18:06 and ended at 19:19 (73 minutes), with exit 0:
the gating step, synthesis, the layout with the recovery stage, the hand-off views,
the sign-off command and the project's own checks. A first start at 17:49, in a
clone whose parent folder holds no lock, was stopped in its sign-off run once the
lock check had printed ``N/A`` for want of a lock to compare; the run above was
started again in a clone beside the lock. The verdict line was::

    SIGNOFF PASS grk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures were::

    figures: bench_update_cycles=15169 bench_mbist_cycles=5150 synth_cells=64452
    die_area_um2=4.1516e+06 core_area_um2=4.0595e+06 cell_area_um2=1.1889e+06
    wire_length_um=4.6554e+06 power_mw=54.623 period_ns=7.14 setup_slack_ns=0.045376
    hold_slack_ns=0.05817 timed_endpoints=99488 exceptions=17 excepted_endpoints=16996
    max_delays_ns=7.14 multicycles=9

The four goals pass: workload power 54.62 mW against 58.0, die area 4,151,614 um2
against 4,204,000, update time 15,169 cycles against 17,000 and MBIST 5,150 cycles
against 20,000. Coverage and mutants met their bars with as many caught as the CI
run of commit 806d4f3 with the old bench: lines 98.477% (2,199 of 2,233), branches
96.497% (909 of 942), mutants 29 of 30 over all modules and 20 of 20 in control
logic. The lock check compared the 38 locked files and found none missing or
changed, the record check found every figure as ``runs/signoff.csv`` holds it,
``gatesim`` passed all 24 runs from seed1, seed2, seed3 and ones, and
``signoff/pending`` was empty.

The figures equal those of the run at commit 2ca8627 (section 8). The SHA-256 of
the layout's files, against those of the layout rebuilt at commit 806d4f3 for the
extra decks (section 8, attempt 3):

===================== ========================= ========================= ================
File                  Rebuilt at 806d4f3        Release run, a380ca8      Difference
===================== ========================= ========================= ================
final ``grk.def``     ``6babcdb2...8e94f0``     ``6babcdb2...8e94f0``     none
final ``grk.gds``     ``39633e1f...16efc``      ``95d6c10e...e7cd1edd``   write dates only
synthesized ``grk.v`` ``d0f69efd...0c02d5``     ``d0f69efd...0c02d5``     none
===================== ========================= ========================= ================

The GDS stream stamps the library and each structure with the time of writing.
``python3 scripts/gds_compare.py``, which compares two streams record by record
apart from those dates, finds 12,919,439 records in each, 516 that differ only in
their dates (the library and 515 structures, written at 12:17:08 and at 18:13:51),
and none that differs otherwise. On a copy with one coordinate byte changed it
reports that record and exits 1, and on a stream cut short it exits 2. The files of
the run at commit 2ca8627 were not kept, so against that run the comparison rests on
the figures, which are all equal.

The project's own checks then passed on the layout: scan shift, capture and exit
(17,632 bits, 5,481 capture strobes), MBIST and TAP (5,154 cycles), reset, pivot loop
(9 cycles), floorplan, scan wirelength (6.88%), reachability (12 of 12 pins), clock
insertion (1.928 ns, 0.343 ns, all modes), MBIST power (38.28 mW, 0.36% and 0.30%
drop) and the read-back of the hand-off views (0 misses, 268 LEF pins labelled in the
GDS).

10 Before and after
===================

The table below sets release 1.2 (layout run 35, whole sign-off run of commit
2ca8627, whose figures the release run of commit a380ca8 repeats) against release
1.1 (commit d7cef69). Power is at the typical corner on
the sign-off workload, slack at the binding corner of each check.

=============================================== ================ ================
Figure                                          Release 1.1      Release 1.2
=============================================== ================ ================
Workload power                                  64.44 mW         54.62 mW
Clock network                                   15.30 mW         11.23 mW
Registers and latches                           33.22 mW         27.68 mW
Combinational cells                             9.78 mW          9.57 mW
SRAM macros                                     6.15 mW          6.14 mW
Ingest                                          3.02 mW          1.79 mW
Pulse builder                                   5.52 mW          4.02 mW
MAC lanes                                       13.43 mW         12.43 mW
Solution stage                                  2.63 mW          1.43 mW
MAC array control                               12.61 mW         12.65 mW
Clock tree (outside the units' own gates)       14.96 mW         10.87 mW
MBIST power                                     42.40 mW         38.28 mW
Synthesized cells                               66,861           64,452
Clock gates (RTL and new)                       116              174 (172 placed)
Cell area, placed                               n/a              1,188,907 um2
Die                                             2,420.96 x       2,407.04 x
                                                1,736.12 um      1,724.78 um
Die area                                        4,203,070 um2    4,151,614 um2
Utilization, final database                     52.3%            52.1%
Setup slack, func, capture and mbist (slow)     +0.322 ns        +0.045 ns
Setup slack, shift (slow)                       +1.172 ns        +2.363 ns
Recovery slack, shift and capture (slow)        +1.223 ns        +1.180 ns
Hold slack, func, shift and capture (fast)      +0.018 ns        +0.061 ns
Hold slack, mbist (fast)                        +0.058 ns        +0.058 ns
Insertion delay of ``clk``, each mode           2.106 ns         1.928 ns
Skew of ``clk``, each mode                      0.460 ns         0.343 ns
Static drop, VDD and VSS, twelve pins           0.71%, 0.56%     0.57%, 0.48%
Scan chains                                     1,093 and 1,092  1,093 and 1,092
Lockup latches                                  117              144
Scan nets in routed signal wire                 6.73%            6.88%
=============================================== ================ ================

Setup slack at the slow corner fell from +0.322 to +0.045 ns. The worst path now
runs inside the solution stage, from its valid register to a scale register behind
two gates in series. Hold at the fast corner rose from +0.018 to +0.061 ns in the
func mode, where release 1.1's worst hold path ended at an ingest bank's write-data
pin.

11 Unchecked
============

The points below were not checked, or rest on less than a full check.

* The release run's CI proof started at the synthesized netlist. From commit
  b494bc9 on, ``make equivalence`` proves the RTL against each part of the gated
  text (about 5 s) and the gated text against the synthesized netlist (1.5 to 4
  minutes), with the stages of synthesis as hints. The gated text's x constants
  are read as 0 in the first proof and as free in the second, so the chain joins
  exactly only where synthesis took 0 as well. A gate enable moved to another net
  failed the first proof (not equivalent), and two swapped inputs of one cell in
  the netlist failed the second (no answer within its budget, exit 2).
* The gating step does not look at timing. Sign-off's timing checks every gate's
  enable, and none fails, but no enable was kept on its multiplexer for lateness.
* The clock gating and fitted parasitics rest on one workload and one release: the
  fit on release 1.1's nets, the gating gains on the locked workload.
* The recovery stage's downsizing resized no cell on this layout (section 7).
* The RTL bench from random starts, which sign-off does not run, fails
  ``test=axi`` from seeds 17 and 22 of 32, before the bench's fix as after it
  (section 9). The cause was read from a waveform of seed 17 only; for seed 22 it
  rests on the scratch copy whose reset synchronizer starts released, with which
  both pass.
* The bench's consumer takes no weight while ``rst_n`` is low, so no bench run
  judges the weight port in the first two ``clk`` edges of a reset; the port rules
  hold ``wgt_valid`` to 0 from the third.
* The power breakdown's enable search reaches three nets and six levels of logic;
  140 of release 1.1's enable flops found no hold condition there and count as
  registers without an enable.
* Of the kit's extra DRC rule decks on release 1.2 (section 8), 0, 1, 2, 3 and 5
  found no marker. Deck 4, the latch-up rules LU.c and LU.c1, had not ended after 4.8
  hours, and no result of these two rules exists for release 1.2. Density is not
  checked, since no fill is drawn.
* ``scripts/worst_paths.py`` stopped on this run, because the worst shift-mode setup
  path, from ``rst_n`` to the reset delay register of an SRAM port, is not among the
  paths in sign-off's setup report. From commit b830632 on it gives such a path its
  row with the slack from sign-off's slack items and no delay split. The worst paths
  of the README come from sign-off's own tables.
* Helper code shared by ``flow/recover.tcl`` and ``flow/eco.tcl`` (loading the
  design at both corners) is written twice.
