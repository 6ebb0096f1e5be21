.. ----------------------------------------------------------------------------
.. 006-first-whole-signoff.rst
.. First whole sign-off run, on layout run 23
.. ----------------------------------------------------------------------------

===========================
First whole sign-off run
===========================

1 Design
========

The sign-off command ran whole (``signoff run signoff/grk.toml -j 10``) at commit
3d73cd1 on the layout of run 23 (RTL of commit 29d9a01, two lanes, 67,082 cells),
over the four modes at the slow, typical and fast corners. Every check but DRC had
reported after 40 minutes. Two DRC decks were still running after 95 minutes when
this record was written, so the run gave no verdict.

2 Results
=========

Every check that reported passed except the two below; the goals, faults and
record checks come after DRC and had not reported.

The RTL check failed on registers of the despread ingest::

    fail registers: 162 of 8723 registers' next states differ from the RTL:
    u_ingest.average_state[0], u_ingest.average_state[1], u_ingest.bank_req[0], ...
    fail macros: 32 of 3148 macro inputs differ from the RTL:
    u_ingest.g_bank[3].u_sram.u_macro/A_ADDR[0], ...
    note: 84 registers of the RTL have no partner: u_ingest.bank_addr[23], ...

Synthesis re-encodes the averaging state machine and merges equal bank address
registers, although registers are kept by name, and the RTL check cannot pair them.
The flow's own equivalence proof (RTL against the stitched netlist, then against the
placed one) proves the same netlist equal. ``u_ingest.*`` is now listed as
re-encoded in the sign-off configuration, and a partial run with the RTL check
(``--only design,bench,size,placement,routing,power,ir,slack,clocks,rtl --record``)
then passed it, 7 of 7 items.

The goals check will fail on the locked update-time goal of 12,000 cycles, written
for three lanes; the design has two lanes and takes 15,169 cycles against the
specification's 17,000 for two lanes. The row stands in ``signoff/pending``.

Of the DRC decks, extra decks 1, 2, 3 and 5 finished with ``Number of DRC errors for
maximum rule set: 0``, and the front-end, back-end and well decks finished with no
marker in their result databases. Extra decks 0 and 4, started at once and run on
one core each, had not finished after 95 minutes. The router's own
check (``routing``) found no violation.

3 Figures
=========

The main figures are given below. The partial run wrote its figures to
``runs/signoff.csv``; clock latency and skew come from the clocks check, and the
MBIST power and drop from a power and drop run with the MBIST run as workload in
mode ``mbist``.

=========================== ============
Figure                      Value
=========================== ============
Setup slack, slow corner    +0.405 ns
Hold slack, fast corner     +0.050 ns
Clock latency, mean         1.94 ns
Clock skew                  0.27 ns
Power, workload run         64.0 mW
Power, MBIST run            42.2 mW
Static drop, workload       0.58% VDD, 0.55% VSS
Static drop, MBIST          0.46% VDD
Wire length                 4,883,844 um
Cell area                   1,224,260 um2
Die                         2,421 x 1,736 um
DRC                         not finished
=========================== ============

4 Not judged by the command
===========================

The project's own checks ran on the same layout: the scan shift simulation of the
final netlist passed (eight chains of 1,093 and 1,092 registers, 17,634 bits, with
``rst_n`` pulsed mid-test), the floorplan check passed once clock-gate copies were
counted as their gate's branch, and the scan wirelength estimate read 8.32% against
8%, which is open.
