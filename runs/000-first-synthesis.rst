.. ----------------------------------------------------------------------------
.. 000-first-synthesis.rst
.. Cell count of the first synthesis and the lane count
.. ----------------------------------------------------------------------------

=======================================
Run 0: first synthesis and lane count
=======================================

The first synthesis of the whole design (commit 372613a, three lanes, slow corner,
registers kept) gave the counts below. Cells include the macro wrappers' logic; area
includes the macros.

.. code-block:: text

   unit                cells  registers  macros     area_um2
   u_axi_regs            452        109       0       8271.9
   u_axi_reset             2          2       0         98.0
   u_core_reset            6          3       0        186.9
   u_ingest             3579        732       4     345651.6
   u_mac_array         67166       5748       4    1237829.8
   u_mbist               248         49       0       4216.2
   u_pulse              7787        948       4     268337.3
   u_records            6580       1878       0     141268.8
   u_seq                 573        108       0       9680.3
   u_tap                 227         50       0       3946.6
   u_weights            1247        329       2     123232.5
   total               87867       9956      14    2142720.0

A lane is about 9,300 cells, so two lanes give about 78,500 and four about 97,200.
Every lane count lies far above the specification's estimate of 32,000, and two lanes
lie nearest to it, so ``LANES`` is set to 2. The cycle bound then becomes the
specification's 17,000 for two lanes, and the locked goal of 12,000 cycles (written
for three lanes) is listed in signoff/pending.

The MAC array is the cause of the excess: its floating substitution puts two barrel
shifters in each lane and three wide normalisers in the finish unit, where the plan
allowed 6,500 cells a lane. It is being reduced; the records and the pulse builder
are also above their estimates (6,580 against 2,500 and 7,787 against 6,000), mainly
through the 1,878 registers that hold one update's parameters.

The estimate before any repair was a worst slack of -1.13 ns (TNS -548 ns) with ideal
clocks and fan-out wires.
