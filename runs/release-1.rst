Release 1.0
===========

The release run builds both revisions from a clone whose build folder began empty and signs both off with
``--record`` by ``make signoff``. The flow from an empty build folder takes about 8 hours (``lra`` 4 h 49 min,
record "The flow from an empty build folder"; ``lra_eco``'s ECO and its route of every signal net about 2 h),
longer than one working session on this machine, so the build ran as three commands in one build folder,
each at a named commit; no stage came from another build folder, and a stage that a later command found up to
date had the same content hash of its command and inputs at that command's commit.

Run
---

``git clone`` of main into a folder outside the project, ``build`` made a link to an empty folder, then:

==========================================  ========  ==================================================================
Command                                     Commit    Stages that ran
==========================================  ========  ==================================================================
``make flow-handoff``                       e191b1b,  ``lra`` from synthesis to its hand-off views (record "The flow
                                            d7b206a   from an empty build folder"); the clone was brought to d7b206a,
                                                      whose ``lra`` stages are the same, while it ran
``make signoff SIGNOFF_ARGS=--record``      205b3e1   ``lra_eco``'s ECO, its route of every signal net, its two mend
                                                      rounds and the setup round; stopped as its fill stage began, once
                                                      the keep round had been tried on another build
``make signoff SIGNOFF_ARGS=--record``      ca6e553   the mend repairs of both revisions again (their script now sources
                                                      ``flow/sizing.tcl``; they wrote the same change files, so no route
                                                      ran again), the keep round, ``lra_eco``'s fill, GDS, views and
                                                      abstract, both sign-offs and the project's own checks
==========================================  ========  ==================================================================

The last command is the release run. Every stage in the folder has at ca6e553 the content hash with which it
ran, so the folder is what ca6e553's flow builds from empty. Routing ran at 12 threads and the other sessions at 8; the sign-offs ran side by side at 6 jobs each.

Stage times of ``lra_eco`` (s), from the stage logs:

==========================================  ======
Stage (``lra_eco``)                         Time
==========================================  ======
ECO (repair, count, placement)              126
Its route of every signal net               8,443
Two mend rounds (extract, repair, route)    525
Setup round (extract, repair, route)        163
Mend repairs again at ca6e553 (five)        447
Keep round (extract, stage)                 154
Fill, GDS, views, abstract                  194
==========================================  ======

The five mend repairs at ca6e553 are ``lra``'s two (118 and 113 s) and ``lra_eco``'s three; the fill stage
that the second command stopped ran again whole in the third. The release run itself (the third command) took
44 min 7 s from start to end, the two sign-offs 1,786 s (``lra``) and 1,823 s (``lra_eco``) of it.

Result
------

Every stage wrote what the same stage had written in the earlier builds: ``lra``'s final database is the mend
run's byte for byte (record "The flow from an empty build folder"), the route of every signal net of
``lra_eco`` wrote the same DEF as the setup run's (207 markers of its own check after one antenna round, as
there), the mend change files were the same, and ``lra_eco``'s final database, DEF and netlist are those of the
keep round's trial (record "Sizing drivers on their routed wires") byte for byte. The routed picture of
``lra`` that the flow draws (``runs/lra_routed.png``) is the same file.

Sign-off
~~~~~~~~

``make signoff`` ran ``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` and the same for
``signoff/lra_eco.toml`` side by side with the project's own checks on both revisions. The rows that decide,
and the verdict lines:

.. code-block:: text

   lra:
   PASS  antenna      1 of 1 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 434 s
   PASS  slack        36 of 36 items passed, 438 s
   PASS  routing      6 of 6 items passed, 595 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          10 of 10 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1786 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lra: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   lra_eco:
   PASS  antenna      1 of 1 items passed, 325 s
   OPEN  electrical   17 of 19 items passed, 350 s
           fail slew/func/ss_100C_1v60: 393 pins over; worst ANTENNA_2399/DIODE 1.34 ns (at most 1), ANTENNA_2397/DIODE 1.34 ns (at most 1) [open: ...]
           fail slew/shift/ss_100C_1v60: 393 pins over; worst ANTENNA_2399/DIODE 1.34 ns (at most 1), ANTENNA_2397/DIODE 1.34 ns (at most 1) [open: ...]
   PASS  slack        36 of 36 items passed, 352 s
   PASS  frozen       5 of 5 items passed, 369 s
   PASS  routing      6 of 6 items passed, 579 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          10 of 10 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1823 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lra_eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The lock check compares nothing from a clone outside the project folder (N/A). Its ``--record`` changed three
``lra_eco`` figures in ``runs/signoff.csv`` against the setup run's (cell area 637,873 to 637,902 um2, the
changed fraction and power 240.296 to 240.299 mW) and no ``lra`` figure; the file is committed as that run
wrote it.

=================================  ==============================  ==============================
Figure (sign-off unless named)     ``lra``                         ``lra_eco``
=================================  ==============================  ==============================
Verdict                            SIGNOFF PASS                    SIGNOFF OPEN (electrical)
Setup at ss / tt / ff              +0.090 / +2.550 / +3.555 ns     +0.130 / +2.601 / +3.584 ns
Hold at ss / tt / ff               +0.220 / +0.098 / +0.042 ns     +0.156 / +0.043 / +0.032 ns
                                   (40 ps)                         (60 ps)
Slew over the limit at ss          none (1.5 ns)                   393 pins (1.0 ns), worst 1.34 ns
Routing, LVS, DRC, antenna         pass                            pass
Placed cells, cell area            63,441; 632,284 um2             64,580; 637,902 um2
Power on the workload              239.86 mW                       240.30 mW
Static IR drop                     0.64% (11.45 mV)                0.64% (11.47 mV)
Port registers from the mean, ss   348 ps                          361 ps
Clock insertion, ss / ff (own)     3.24 / 1.17 ns                  3.32 / 1.18 ns
SRAM input slew at ss (own)        0.456 ns                        0.485 ns
Hold buffers (own)                 0.68% of cell area              0.79% of cell area
ECO changes (own)                                                  1,470 of 63,451 (2.32%)
Frozen cells and nets (own)                                        0 changes
=================================  ==============================  ==============================

The project's own checks all passed on both revisions (``OWN_CHECKS PASS`` twice): the four-state simulation of
the RTL, the synthesized netlist and each revision's final netlist (3,000 cycles, no unknown control output),
scan shift through all ten chains (9,625 flops, every bit compared), clock insertion and clock-path slew in
func and shift at ss and ff, SRAM input slew (570 pins, none over 0.5 ns; 530 beyond the view's 0.04 ns
tables, so the SRAM timing there is extrapolated), hold buffers, the floorplan, each with its self-test, and on
``lra_eco``

.. code-block:: text

   OWN_ECO_COUNT PASS: 1139 added, 0 removed, 331 resized, 1470 of 63451 base instances (2.32 %), at most 1903 (3 %)
   OWN_ECO_FROZEN PASS: 0 changes among 11307 frozen instances (clock tree, clock sinks, macros, registers) and 1251 clock nets

with their self-tests failing as they should on a faulty copy and without a database.

Release bars
~~~~~~~~~~~~

The release bars apply where both levels pass, and ``lra_eco`` does not; they were applied to ``lra`` alone, on
the release run's build from the project folder at commit cba23f2, which commits the release run's
``runs/signoff.csv`` (``signoff run signoff/lra.toml -D flow=... -j 10 --release`` with its own ``--out``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  lvs          10 of 10 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lra: 30 passed; not applicable: frozen, rebuilt, levels, faults

There the lock is compared and the record check compares the recorded figures.

What this run does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No one command built both revisions from empty: the build ran as the three commands above.
- The parasitics and the stream carry the date of their writing, so an extraction that runs again makes
  every later stage's stamp differ even when its content is the same.

