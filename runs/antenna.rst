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

Later mend rounds
-----------------

The build was stopped during its fourth mend round and continued from the third round's database at d290810
(``make -o flow-mend-third flow-handoff``), whose mend stages are those of ba57ae4, so that the fourth to eighth
rounds, the fill, the GDS and the views ran on the same database. A round that changes no cell and finds no net
to route takes the database before it, and the flow fills the eighth round (adcec67). Router markers by each
route's own count, after its antenna rounds, and times (s) of extraction, repair and route:

==============  ===================  ======================  ==================
Round           Nets routed          Markers after route     Time (s)
==============  ===================  ======================  ==================
fourth          16                   46                      79 + 240 + 477
fifth           18                   69                      56 + 201 + 407
sixth           26                   160                     74 + 201 + 391
seventh         45                   139                     57 + 185 + 385
eighth          46                   204                     57 + 215 + 543
==============  ===================  ======================  ==================

Each round's repair changed no cell but the sixth's (4 nets) and found no net over an antenna ratio; the flow
read setup +0.140 ns at ss and hold +0.051 ns at ff on the seventh round's extraction, 73,068 cells without
taps (665,277 um2). The markers lie east of the middle macro row (x 2,400 to 2,720 um, y 970 to 1,290 um) and
near x 880 um, y 1,370 um: there the route of each round's marked nets around the held wires left as many
markers as it took in, and more after its antenna rounds (sixth round: 123 after 20 iterations, 160 after the
antenna round).

One trial, not part of the flow: the sixth round's inputs routed again with the held nets within 10 um of the
repair's 55 markers freed as well (``HELD_MARKER_HALO=10`` with the markers as ``HELD_PASS_MARKERS``), 898 nets
in all, stood at 756 violations after seven iterations of its detailed route and was stopped.

Fill, GDS and sign-off
----------------------

``check_antennas`` on the run-time LEFs found no net violation on the final database, and the project's own
antenna check passed it (0 of 53,600 nets over a ratio, 287 s; it reads the SRAMs' pin shapes only, not the
metal inside them). ``signoff run signoff/lra.toml -D flow=build/flow -j 6 --out build/signoff/lra`` at
d290810, without ``--record``::

    SIGNOFF FAIL lra (not signed off): 26 passed; failed: drc, record; open: routing, lvs; not applicable: frozen, rebuilt, levels, faults

- routing: 89 items (56 met1 spacing, 25 met1 and 7 met2 shorts, 1 mcon cut spacing), 19 shorts between nets;
- LVS: 11 shorts, most of them joining an antenna diode's net to a logic net; the other 9 items pass;
- DRC: 43 ``m1.2`` and 1 ``ct.2`` items, SRAMs as black boxes, density not checked;
- record: cell area 665,277 um2 against the recorded 638,435 (2% bar 12,800);
- antenna (``check_antennas`` on the kit's LEF), setup +0.139 ns at ss, hold +0.052 ns at ff, +0.117 ns at tt,
  electrical, clocks, IR (0.59%, 10.6 mV) and the rest pass; power 235.9 mW.

The project's own checks (``make -f scripts/own.mk own-checks OWN_BUILD=build/own/lra``): four-state, scan
shift (10 chains, 9,625 flops), SRAM input slew (0.473 ns at worst), hold buffers (1.00%, 681 cells) and the
antenna check pass; clock insertion fails at ss, 3.550 ns on the rising edge at ``rst_n_meta_reg`` against
3.5 ns (1.349 ns at ff). The self-tests that ran after them passed; the run ended on the clock check's
failure.

Trunk sizing in the first mend round (trial)
--------------------------------------------

On the third mend round's extraction 67 register clock pins stood over 3.5 ns at ss, all behind
``clk_trunk_tap_8``, whose input slew was 0.995 ns from the spine inverter ``clk_trunk_south_west_1``
(``inv_12``, ten long loads); every cell below it was already ``clkbuf_16``. There, ``inv_16`` on that
inverter gave 3.514 ns and ``inv_16`` on ``clk_trunk_root`` 3.438 ns. The post-route repair accepts a trunk
master only where it lowers the latest arrival of the whole tree, and had kept both.

Commits adcec67 and 37690fe sized the root and spine in the first mend round by the summed excess over 3.4 ns
at every clock pin, with the port registers within 0.45 ns of the mean: on the route of every net the latest
arrival went from 3.713 to 3.557 ns and, with the branch sizing, to 3.484 ns before the round's route. That
route drew the resized inverters' trunk nets around every other net held as wiring: on its extraction the
latest arrival stood at 4.005 ns at ss, hold at -0.337 ns at ss and -0.141 ns at ff, and the slew at three
taps' inputs had doubled (0.53 to 1.20 ns at ``clk_trunk_tap_23/A``). d290810 took the trial out. The same order
in the post-route repair, tried on this build's extraction of the detailed route outside the flow, gave 3.550
ns after the trunk (3.483 ns with the repair's own order), so it was not kept either.
