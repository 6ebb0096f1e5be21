.. ----------------------------------------------------------------------------
.. 004-eco-stage.rst
.. Repair path of the ECO stage on the routed database
.. ----------------------------------------------------------------------------

=========
ECO stage
=========

1 Design
========

The ECO stage (``flow/eco.tcl``, ``make eco``) reads the routed and filled
database at both corners, extracts it and repairs it only where setup or hold
fails. On run 14 it found setup +0.393 ns and hold +0.040 ns and kept the
database as routed, so its repair path had not run.

2 Run
=====

Run 15 ran the stage's script on the routed database of run 14 with a copy of
the flow constraints whose core period was cut from 7.14 ns to 6.50 ns, only
to make it repair. The figures below are those that the script printed.

=================== ========= ========
Figure              Before    After
=================== ========= ========
Setup slack (ns)    -0.328    -0.083
Hold slack (ns)     +0.046    +0.080
Routing faults      0         0
=================== ========= ========

The repair sized 211 cells and inserted 17 hold buffers, and gave up on the
rest of the tighter period. The 221 cells that it added, sized or moved lost
the wires of their nets; the detailed router routed them again and mended the
39 faults of its first pass in three more. No antenna fault remained, and the
fillers were taken out for the repair and placed again. The run took 35 s on
four threads, and its database was not used further.

A version of the script that extracted without handing the result to the
timer read a hold slack of -0.483 ns from estimated wires, and its repair
removed 1,483 buffers and sized 12,192 cells. The script now passes each
extraction to the timer through a SPEF.
