Diodes counted as diffusion
===========================

``lra`` built from an empty build folder with the flow reading a run-time copy of the cell LEF in which a pin
that has a diffusion area has no gate area (commit 8cd8ba8, ``flow/cell_views.py``), and with the post-route
repair leaving the detailed route's antenna faults to the route of every net after it (ba57ae4).

Why
---

The kit's cell LEF gives the pin of ``diode_2`` a gate area of 0.4347 um2 beside its diffusion area of
0.4347 um2. ``check_antennas`` and ``repair_antennas`` add that area to a net's gates, so each diode lowered
the net's ratio as if it were a gate, and the flow stopped adding diodes on nets whose true ratio stood far
over the limit. On the test net ``tests/antenna/diodes.def`` (1,160 um of met3 from a ``buf_1`` into one
``buf_1`` input, three diodes beside the input) ``check_antennas`` on the kit's LEF found no violation; on the
run-time copy it read 9,444 against 3,258 on met3, as the project's own check does. Measured on the GDS of
``lra`` at commit 7cc28b1, whose layout is that of the build of record "Both clock edges", 124 nets stood over
the ratio with a diode counted as diffusion alone, the worst at 10,985 on met3 against 3,304 (``_48550_/A``,
an ``and2_0`` input behind a lane's read data register); sign-off's antenna check had passed that build.

Run
---

``make flow-handoff`` in the project folder with ``build`` a link to an empty folder: synthesis at 7cc28b1,
whose synthesis inputs are this flow's, the stages from scan chains to the detailed route and extraction at
8cd8ba8, and the post-route repair and the stages after it at ba57ae4, since at 8cd8ba8 the post-route
repair's ``repair_antennas`` on the detailed route stopped in its incremental global route with GRT-0183
(heap underflow in the 3D maze route of signal net ``net13024``, after it had inserted 487 diodes). Routing
ran at 12 threads and the other sessions at 8; CI ran on 3 cores beside the first stages and again beside the
route of every net after the post-route repair.

Stage times (s), from the stage logs:

==========================================================  ======
Stage                                                       Time
==========================================================  ======
synthesis                                                   62
scan insertion to detailed placement (eight stages)         1,069
scan chains, clock tree                                     197
global route                                                814
detailed route                                              3,268
extraction                                                  79
post-route repair                                           2,683
its route of every net                                      3,633
first mend round (extract, repair, route)                   1,998
second mend round                                           1,427
third mend round                                            909
==========================================================  ======

Antenna repair
--------------

Global route stage, ``repair_antennas -iterations 5 -ratio_margin 30`` on the global route, from its log:
2,196 violations at first; the five iterations inserted 1,548 jumpers (1,341 on 1,151 nets in the first) and
13,881 diodes (7,824, 3,236, 1,426, 903 and 492), and 70 violations stood before the last diodes; the stage then
took 8 diodes off the trunk and tap nets whose guides it put back. The cell count rose from 52,818 to about
66,700 without taps. Detailed route: 168 nets over a ratio by ``check_antennas`` on the run-time LEFs, and the
same 168 nets by the project's own check (``scripts/own_antenna.py`` on ``droute.odb``, 52,806 nets with gate
pins in 301 s); the worst at 4,509 against 400 on met3 (``net9509`` into ``place9508/A``, no driver joined
below met4), and on the SRAM inputs up to 13,239 against 3,669 on met4 (``net16735`` into ``addr0[1]`` of link
6's macro, whose input counts 0.06 um2 of gate). The route of every net after the post-route repair repaired
its own global route (77, 34 and 22 violations in its iterations) and then had 18,899 diodes among the routed
nets; its antenna round and route left 14 markers of its own count.

Mend rounds
-----------

The first mend round's repair, on the extraction of the route of every net: setup -0.277 ns at ss before its
sizing and +0.057 ns after it, hold +0.018 ns at ff; the branch sizing left the latest clock arrival at
3.612 ns at ss (the clock insertion miss of row ``own-clock-lra``, 3.5 ns); 142 changed nets, 5 marked and 16
over an antenna ratio, whose route around the held wires, with its antenna round, took 1,641 s and left 197
markers of its own count. The second round's repair read setup +0.041 ns at ss and hold +0.052 ns at ff on the
first round's extraction, 73,067 cells (665,251 um2) without taps, 19,449 diodes among them, and named 5
changed nets, 44 marked and none over an antenna ratio; its route left 137 markers, and the third round's 45.
The third and fourth rounds' repairs, by ``check_antennas`` on the second and third rounds' databases, found
no net over an antenna ratio either.

Own antenna check (``scripts/own_antenna.py``, each database alone):

========================================  =========================  ============================================
Database                                  Nets over a ratio          Worst
========================================  =========================  ============================================
detailed route (``droute.odb``)           168 (the same 168 by       4,509 against 400 on met3 (``net9509``)
                                          ``check_antennas``)
route of every net (``eco.odb``)          16 (``check_antennas``:    9,705 against 400 on met3 (``net11862``
                                          16)                        into ``_48551_/A``)
first mend round (``mend.odb``)           0 (passes)
second mend round (``mend_again.odb``)    0 (passes)
========================================  =========================  ============================================

Not run
-------

The build was stopped during its fourth mend round: the fifth to seventh rounds, the fill, the GDS, the
views, the sign-off and the project's other checks did not run on this build, so it has no sign-off verdict
and its GDS was not measured. The mend rounds took longer than on the build of record "Both clock edges", where
all seven rounds took 2,165 s; this build's first round's route alone took 1,641 s, most of it in its antenna
round.
