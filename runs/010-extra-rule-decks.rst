.. ----------------------------------------------------------------------------
.. 010-extra-rule-decks.rst
.. DRC with the kit's extra rule decks on the final layout
.. ----------------------------------------------------------------------------

==========================
Extra rule decks of DRC
==========================

1 Run
=====

The kit's DRC comes as a main deck (front end, back end and wells) and six extra
decks, which the sign-off command runs flat on one core each. On this die the
latch-up deck ran past 4.3 hours in the second whole sign-off run (record "RTL
freeze and second whole sign-off run"). The sign-off configuration therefore sets
``[decks] extra_rules = false``, as the command does itself for a release of over
10,000 cells, and the main deck decides DRC. The extra decks are run once as a
record by ``make drc-extra``, which copies the final layout, turns the extra rules
on and raises the patience to 20 in a copy of the configuration, and runs
``signoff run --only drc -j 8`` on the copy.

The run started at 16:44 on the final layout, layout run 26 (built at commit
20b4aaf from the RTL frozen at commit 67d2347). The copied DEF has SHA-256 ``b8319014...e09c6a5bf``, equal to the
DEF of the final layout rebuilt at commit 3bd7007, and the GDS of that rebuild
matches the copy shape for shape (KLayout's layout comparison). The sign-off
command ran four decks at a time.

2 Results
=========

Each deck, its rules, its run time and its markers are listed below.

========== ======================================= ========== ========== ========= =======
Deck       Rules                                   Started    Ended      Time      Markers
========== ======================================= ========== ========== ========= =======
front      main deck, front-end rules              17:59      18:18      19 min    0
back       main deck, back-end rules               17:38      17:54      16 min    0
wells      main deck, well rules                   17:54      18:14      21 min    0
extra 0    179 rules (seal ring, implants, pads,   16:58      21:24      4.44 h    0
           devices and others)
extra 1    LU.a                                    16:58      17:38      39 min    0
extra 2    LU.d                                    16:58      17:40      41 min    0
extra 3    LU.d1                                   18:15      18:50      35 min    0
extra 4    LU.c, LU.c1                             16:58      running    > 5.1 h   none yet
extra 5    88 rules (slits and metal fill)         17:40      17:59      19 min    0
========== ======================================= ========== ========== ========= =======


The times are those of the decks' command and result files, and the kit's logs give
the same run times (for example ``KLayout DRC run for maximum ruleSet completed in
15974.35 seconds`` for deck 0, with ``Number of DRC errors for maximum rule set:
0``). Every deck that finished found no marker. Deck 4, the latch-up rules LU.c and LU.c1, had not
ended at 22:05, after 5.1 hours on one core, when this record was written. In the
second whole sign-off run it had not ended after 4.3 hours either, so no result of
these two rules exists for this layout.

The density rules were not run (``[decks] density`` is not set), since no fill is
drawn. The extra decks were not run on trial layout run 27 (record "Closure and
release 1.0", section 2), which was not kept.
