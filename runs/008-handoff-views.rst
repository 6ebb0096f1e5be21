.. ----------------------------------------------------------------------------
.. 008-handoff-views.rst
.. Hand-off views read back in a fresh timing session
.. ----------------------------------------------------------------------------

=============================
Hand-off views read back
=============================

1 Design
========

The hand-off views were rebuilt from the final database of layout run 26
(commit 20b4aaf, RTL frozen at 67d2347) and read back in a fresh OpenSTA
session a mode and corner. Each session read only the kit's cell and macro
Liberty of its corner and the delivered netlist, parasitics and constraints.
Every endpoint's slack was compared with the timing of the second whole
sign-off run on the same layout, and the abstract was compared with the GDS
and the timing models.

The first read-back found three faults. The delivered constraints did not
stand alone, the one SPEF came from the router's own extraction, and the
netlist left out the antenna diodes that the SPEF names. Sections 2 to 4 give
the cause and fix of each, and section 5 the check that now guards them.

2 Parasitics
============

The router's extraction and OpenROAD's extraction, which sign-off runs, were
given the same rules file of the kit. Compared net by net over the 80,214
nets that both extract, the router's resistance was a sixth of OpenROAD's
(median ratio 0.16, 3.33 against 14.55 Mohm in total) and its capacitance 7%
higher (median ratio 1.073, 716.6 against 700.4 pF). Taking the resistance
from the technology LEF instead moved the median ratio only to 0.36. The rules
hold the nominal process only, and sign-off derives the slow and fast corners
by a capacitance scale of 1.12 and 0.88, which the one delivered SPEF lacked.

The hand-off now extracts the final DEF once in OpenROAD with the kit's rules
and writes one SPEF a corner. The slow and fast files differ from the typical
one only in their capacitance unit (``*C_UNIT 1.12 PF`` and ``0.88 PF``). The
three files are identical to sign-off's own, line for line, except the date.
The Liberty model of each corner is now written from that corner's SPEF and
the delivered functional constraints.

The table below compares the fresh read of mode ``func`` with sign-off.
Before the fix the session read the old netlist and the old SPEF for every
corner, with the new standalone constraints, because the old ones could not
be read alone.

==================================== ========= ========= =========
Figure (mode func)                   Sign-off  Before    After
==================================== ========= ========= =========
Worst setup slack, slow (ns)         +0.322    +0.425    +0.322
Worst hold slack, slow (ns)          +0.110    +0.025    +0.110
Worst setup slack, typical (ns)      +0.863    +0.863    +0.863
Worst hold slack, typical (ns)       +0.037    +0.011    +0.037
Worst setup slack, fast (ns)         +0.996    +0.995    +0.996
Worst hold slack, fast (ns)          +0.018    +0.013    +0.018
Largest endpoint difference, slow    n/a       +428.9 ps -0.30 ps
Largest endpoint difference, typical n/a       +113.2 ps -0.39 ps
Largest endpoint difference, fast    n/a       -138.9 ps -0.59 ps
Endpoints over 5 ps off, slow        n/a       32,052    0
==================================== ========= ========= =========

Mode ``func`` has 45,861 timed endpoints at each corner. The largest
difference before the fix was at the setup check of a despread macro's data
pin (``u_ingest.g_bank[1].u_sram.u_macro/A_DIN[19]``) at the slow corner.

3 Constraints
=============

The hand-off copied ``constraints/*.sdc``, and each mode file finds its shared
files under the checkout. The port budgets source the sign-off helper from its
install and ask it for the register nearest the mean clock arrival, which it
gives only once the tree and the parasitics are loaded. The delivered SDC is now
one file a mode, written by ``flow/handoff_sdc.py``. The shared files are
inlined in order with their comments, the file-finding lines are dropped, the
clocks are propagated, and each ``at_mean_arrival`` is replaced by the
reference register that the helper gives on the final layout.

The helper runs in OpenROAD on the DEF, one corner a session, exactly as
sign-off reads the mode. Its choice differed by corner, and was the same in
all four modes. The router's own timer, asked the same at the slow corner,
gave three other registers. The delivered register of each clock is the one
whose largest offset from a corner's mean is least, which is the helper's own
rule when several corners are loaded at once: ``scan_lockup_7_113`` for
``clk``, ``u_axi_regs.wdata_q[12]`` for ``axi_aclk`` and
``u_tap.dr_shift[27]`` for ``tck``. The table below lists the helper's
register at each corner and the offset of the delivered one from that
corner's mean.

========= ======= ========================================================== ===========
Clock     Corner  Helper's register                                          Offset (ps)
========= ======= ========================================================== ===========
clk       slow    ``u_mac_array.g_lane[1].u_lane.sum_re_q[31]``              0.29
clk       typical ``u_mac_array.g_lane[0].u_lane.product_ii_q[27]``          0.37
clk       fast    ``u_records.g_carrier[1].g_path[2].g_antenna[1].gain[17]`` 0.30
axi_aclk  slow    ``u_axi_regs.wdata_q[1]``                                  0.26
axi_aclk  typical ``u_axi_regs.awaddr_q[6]``                                 0.10
axi_aclk  fast    ``u_axi_regs.awaddr_q[2]``                                 0.23
tck       slow    ``u_tap.dr_shift[28]``                                     0.27
tck       typical ``u_tap.state[3]``                                         0.34
tck       fast    ``u_tap.dr_shift[21]``                                     0.64
========= ======= ========================================================== ===========

Against each corner's own register the delivered one moves a budget by 0.56
ps at most (``tck`` at the fast corner), and the fresh read differs from
sign-off by 0.59 ps at most at any endpoint (section 5). The ``clk``
reference is the enable pin of a scan lockup latch, which the helper counts
among the registers of ``clk``.

Read fresh and written back by the timer, each delivered SDC gives exactly the
constraints that sign-off wrote back for the same mode, apart from the
reference pins.

4 Netlist
=========

The flow writes its final netlist without physical-only cells, which dropped
the seven ``sg13g2_antennanp`` diodes (on ``path_data[9]``, ``[30]``, ``[38]``,
``[39]``, ``[47]``, ``wgt_ready`` and one inner net) whose pins the SPEF names.
Read with the new SPEF, the old netlist drew 21 warnings of a missing instance
or net in each session, and its nets were timed without the diodes' 1.1 fF. The hand-off now
writes its own netlist from the final database, leaving out the fillers only.

5 Read-back check
=================

``make views`` runs ``scripts/check_views.py``. For each mode and corner it
reads the views in a fresh session (``scripts/check_views.tcl``) and fails on a
SPEF name that the netlist lacks, a loaded net without parasitics, any warning
of the timer's setup check, an unconstrained endpoint, constraints that differ
from sign-off's as read, an endpoint timed on one side only, or an endpoint,
kind of check or worst slack more than 5 ps from sign-off's. It then compares
the LEF pins with the GDS pin shapes and labels (same names, shapes, layers and
die side) and with the pins of the three Liberty models (same names and
directions). On the rebuilt views it passed with no miss in under 3 minutes,
four sessions at a time. The results are listed below.

======== ======== ============ ============ =========== ================
Mode     Corner   Setup (ns)   Hold (ns)    Endpoints   Largest diff.
======== ======== ============ ============ =========== ================
func     slow     +0.322       +0.110       45,861      -0.30 ps
func     typical  +0.863       +0.037       45,861      -0.39 ps
func     fast     +0.996       +0.018       45,861      -0.59 ps
shift    slow     +1.172       +0.310       57,632      -0.30 ps
shift    typical  +3.522       +0.170       57,632      +0.40 ps
shift    fast     +4.596       +0.098       57,632      -0.59 ps
capture  slow     +0.322       +0.310       40,136      -0.30 ps
capture  typical  +0.863       +0.170       40,136      +0.39 ps
capture  fast     +0.996       +0.098       40,136      -0.59 ps
mbist    slow     +0.322       +0.243       46,149      -0.30 ps
mbist    typical  +0.863       +0.124       46,149      -0.39 ps
mbist    fast     +0.996       +0.058       46,149      -0.59 ps
======== ======== ============ ============ =========== ================

No endpoint was unconstrained in any mode. The twenty inputs that no register
reads (``path_data[27:24]`` and ``s_axi_wdata[31:16]``) have no parasitics and
no load. All 268 LEF pins matched the GDS, with the 266 signal pins on the
west (87), east (47) and south (132) edges, and matched each model.

The check was seen to fail on three bad inputs:

* the functional SDC without ``set_output_delay -max 2.5`` on the weight
  outputs: 46 endpoints timed only at sign-off, and constraints that differ;
* the LEF with pin ``wgt_valid`` renamed: the pin missing from the GDS and
  from each of the three models (8 misses);
* the views before the fix: 36 misses, among them the worst setup and hold
  of the slow corner and 39 SPEF names missing from the netlist in every
  session.

6 Not checked
=============

The whole sign-off run on layout run 26 did not finish, so its report holds
no slack items. The check compares with the timing results that the run left
for each mode and corner (every endpoint's slack, the worst of each side and
the constraints as read), whose worst setup and hold equal the figures that the
run recorded (+0.322 and +0.018 ns). A new whole run empties them first, so
the check must run against the sign-off run of the same layout.

The Liberty models were compared by their pins only, and not timed against
the flat block. The LEF obstructions and antenna figures were not checked. The
scan-chain definition and the LEF came out byte for byte as before. The
project's clock report on the routed database still takes the router's
extraction, so its insertion delay and skew figures rest on the lower
resistance of section 2.
