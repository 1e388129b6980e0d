Meeting the production revision's setup by sizing
=================================================

This pass takes up the two open rows of ``lra_eco`` once more after the closing rounds (record "Closing the
production revision on its extracted wires"), whose routes met the setup path and took most slew pins out but
left shorts at one channel mouth. It began from the same build: ``lra`` and the production revision's ECO,
its route and its two mend rounds have the same content at this pass's commit and were not run again (the
four mend repairs ran again each time their script changed, and wrote the same change files, so their routes
stood). The rounds ran at the flow of commit 6f0bef0; its mend script's candidate masters and slew report
reader became shared procedures after the setup and sizing rounds ran, and the six mend repairs through the
sizing round then ran again and wrote the same change files. Rounds ran at 12 threads for routing and 8 for the other
sessions, beside a run of the flow from an empty build folder at 12 threads, so their stage times are those of
a shared machine.

Round 11 of the closing rounds
------------------------------

After round 10 the router check held 10 markers, 8 of them at the south mouth of the channel between the second
and third macros of the middle row (1,600 to 1,630 um in x, 949 to 957 um in y, just below and beside the
corner of ``g_link[4]``'s SRAM) and one met2 spacing marker between ``_08986_`` and a ``VPWR`` via stack at
1,636, 788.5 um. Read on the routed DEF files: the mouth (1,600 to 1,640 um in x, 940 to 962 um in y) held
132 routed nets in the mend run and 141 after round 10, and 15 of those did not cross it in the mend run, among
them eight long nets from the drivers ``place11875`` to ``place11893`` and ``place11607``, west of that SRAM, to
loads in the channel east of it. In the mend run five of the eight ran round the SRAM's north side (1,450 to
1,760 um of wire); after the closing rounds, whose round 1 sized several of their drivers, all eight ran along
its south edge (760 to 1,220 um).

Round 11 routed the markers' nets in up to three passes, each later pass also freeing every held net within
3 um of the last pass's markers (``flow-eco-close11-revision``; at commit e191b1b the passes argument did not
reach the route, and the round ran one pass, with the same first pass as below). The first pass routed the 10 marked nets
and left 31 markers, all at the mouth but two beside the via stack; the second routed 153 nets (133 of them
freed near the markers) and stood at 34 markers from its 6th router iteration to its 20th. The third pass was
stopped, since freeing neighbours did not open a way through the mouth.

The setup round
---------------

Cause
~~~~~

On the mend run's ``lra_eco`` the one setup miss (-0.017 ns at ss) runs from ``u_config.active_gap[1]_reg``
through 16 cells to the enable of the clock gate ``u_release.u_snapshot_gate.u_cell``; the closing rounds met
it only by the changes of their slew repair. A repair of setup alone changes few nets, so its route around the
held wires need not cross the crowded mouths.

The mend stage's setup repair (``MEND_SETUP=1``, ``repair_timing`` by sizing and pin swaps) stopped on the mend
run's database with signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``
through the global router's database callback, at its first sizing move. In the closing rounds the same repair
ran after ``repair_design``, whose changes came first, and did not stop. Trials in a session of their own: an
``estimate_parasitics -placement`` before it, or a ``repair_design`` that changed nothing (limits lifted), did
not avoid the stop; ``replace_cell`` on a driver of the path did not stop, and sizing ``place11607``
(``clkbuf_8`` to ``buf_16``) alone read +0.130 ns at ss on the extracted wires.

Fix
~~~

``MEND_SETUP_SIZE=1`` in ``flow/mend.tcl`` sizes along the worst path with ``replace_cell``: while the worst
setup slack is under 0.05 ns, each driver on the worst path (clock nets and the kept region aside) tries the
other masters of its function, clock buffers on data nets as buffers, and the one change that raises the worst
setup slack most stays, provided the worst hold slack does not fall under zero or under its figure before. The
setup round (``flow-eco-setup-revision``) runs it on the mend run's ``lra_eco`` with slew left as it is and the
congested region kept out, and routes its nets around the held wires; ``ECO_FINAL_FROM=setup`` is now the
default, so ``make flow-eco-gds`` and ``make signoff`` build ``lra_eco`` from it.

Run
~~~

The repair's own lines:

.. code-block:: text

   mend: place11534 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_12 for setup, worst slack 0.130 ns
   mend: setup repaired by sizing along the worst path, worst slack 0.130 ns, worst hold slack 0.001 ns
   mend: 2 changed nets, 1 marked, 0 over an antenna ratio

The route took 4 nets (the 2 changed, the marked net ``net12282`` and one held net beside the sized cell) and
left no marker of the router check:

.. code-block:: text

   held_route: 4 nets to route (1 of them held wires near changed cells, 0 near markers), 54981 held (10 s)
   held_route: pass 1: 0 markers, 0 held nets among their sources (35 s)

Stage times: extraction 35 s, repair 72 s, route 40 s. The worst hold slack of 0.001 ns is the flow's, with
its own hold margin in the revision's flow SDC; sign-off's figures follow.

Sign-off
~~~~~~~~

Then ``make flow-handoff-eco`` (fill, GDS, views and abstract of the setup round's database) and ``signoff run
signoff/lra_eco.toml -D flow=build/flow -j 10 --record`` with its own ``--out``, from a clone outside the project
folder, with the pending row for the setup miss removed. Its rows that changed against the mend run, and its
verdict line:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 246 s
           fail slew/func/ss_100C_1v60: 462 pins over; worst ANTENNA_2399/DIODE 1.34 ns (at most 1), ANTENNA_2397/DIODE 1.34 ns (at most 1) [open: ...]
           fail slew/shift/ss_100C_1v60: 462 pins over; worst ANTENNA_2399/DIODE 1.34 ns (at most 1), ANTENNA_2397/DIODE 1.34 ns (at most 1) [open: ...]
   PASS  slack        36 of 36 items passed, 254 s
   PASS  frozen       5 of 5 items passed, 288 s
   PASS  routing      6 of 6 items passed, 434 s
   PASS  lvs          10 of 10 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1606 s
   SIGNOFF OPEN lra_eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The project's own checks on the same build (``scripts/own.mk own-checks`` and the two ECO checks with their
self-tests) all passed: four-state simulation of the RTL, the synthesized netlist and ``lra_eco``'s netlist,
scan shift through all ten chains (9,625 flops), clock insertion 3.32 ns at ss and 1.19 ns at ff, SRAM input
slew 0.485 ns at worst, hold buffers 0.79% of cell area, and

.. code-block:: text

   OWN_ECO_COUNT PASS: 1139 added, 0 removed, 327 resized, 1466 of 63451 base instances (2.31 %), at most 1903 (3 %)
   OWN_ECO_FROZEN PASS: 0 changes among 11307 frozen instances (clock tree, clock sinks, macros, registers) and 1251 clock nets

=============================  ===============================  ===============================
Class (``lra_eco``)            Mend run                         Setup round
=============================  ===============================  ===============================
Setup at ss / tt / ff          -0.017 / +2.601 / +3.584 ns      +0.130 / +2.601 / +3.584 ns
Hold at ss / tt / ff           +0.156 / +0.043 / +0.032 ns      +0.156 / +0.043 / +0.032 ns
Slew pins over 1.0 ns, ss      462 (worst 1.34 ns)              462 (worst 1.34 ns)
Routing, LVS, DRC, antennas    pass                             pass
ECO changes (own count)        1,465 of 63,451 (2.31%)          1,466 of 63,451 (2.31%)
Power on the workload          240.29 mW                        240.30 mW
=============================  ===============================  ===============================

The worst setup path at ss is now ``g_link[3].u_bank.u_sram/dout1[29]`` to ``g_link[3].u_lane.read_data[29]_reg``,
an SRAM read path whose figure rests on the SRAM's typical-only view.

A sizing round for the slew pins
--------------------------------

A fifth attempt at the transition limit sized the drivers in place instead of buffering them, so that each
changed net keeps its loads and only the sized driver's pins move (``flow-eco-size1-revision``, after the
setup round, not taken by the flow): ``MEND_SIZE_ONLY=1`` leaves ``repair_design`` out and gives each driver of
a net over the limit the weakest master of its function that brings the net under 0.95 ns, and
``MEND_KEEP_SIZE=1`` does so inside the kept region too, where nothing is buffered. Of the 75 nets' drivers it sized
68 (8 in the kept region, ``buf_1`` to ``buf_2``, ``buf_2`` to ``buf_4`` and one ``nand3_1`` to ``nand3_2``
there), each of those nets under 0.95 ns by the flow's count on the extracted wires but ``place14614``'s
(1.007 ns at ``buf_16``); the other 7 are a register, a ``buf_16``, three ``a222oi_1`` (no other size), an
``a41oi_4`` (the largest) and a ``nor4_1`` that no other master improved. 155 nets changed. The
route of those and of 231 held nets beside the sized cells (387 nets, 580 s) left 303 markers of the router
check: 120 in the kept region, 38 at the south mouth of the channel between the second and third macros of
the middle row and 25 at that of the channel between the first and second. A long net routed again takes the
shortest way round the macros, whether its driver was buffered or only sized, and these are the places where
such routes meet. No round followed it: the closing rounds needed ten rounds to come from 690 markers to 10 and
did not reach none, and the machine was kept for the run from an empty build.

What limits the transition limit is the same as in the closing rounds: a change to a long net's driver routes
the whole net again, and the route around the held wires of every other net does not converge where those
routes meet, at the mouths of the middle row's channels and in the region east of it.
