Routing on a routed database
============================

The post-route repair stage (``flow/eco.tcl``) and the production revision's script (``eco/lra_eco.tcl``)
both route a routed database again. On ``route-4`` the repair stage's route stopped with DRT-0206, 9,518
nets unconnected and about 737,000 markers, and the stage worked round DRT-1010 ("unsupported
non-orthogonal wire") by dropping the wires of about 1,600 nets with an extended end point. These probes ran
on copies of the ``route-4`` detailed route (commit 3bf285f) with the scripts of the working tree at the time,
at six threads. Their logs were kept in the build folder, which was lost with the machine, so only the
figures below remain.

Guides and wires
----------------

The guides survive ``write_db`` and ``read_db``: the routed database holds guides on all 51,464 signal nets,
each with wires, and an empty ``global_route -start_incremental`` and ``-end_incremental`` changes none of
them. A route with no change (``detailed_route -droute_end_iter 2``) read the routed database back without
DRT-1010 and took 198 s; it ended with 716 markers against 192 at the end of ``route-4``, since rounds 0 to
2 route only the nets without wires and repair begins at round 3.

The cause of DRT-1010
---------------------

A route with no change, run after ``extract_parasitics`` in the same session, stopped with DRT-1010 at SRAM
pin faces, for example::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(193.2, 391.87) end=(192.74, 392.7) on net net2818

The same route without the extraction read every wire back. Extraction in the session rewrites wires at the
SRAM faces into slanted segments, which the router then refuses. The earlier form of the repair stage
extracted in its own session, then dropped the wires of every refused net and of every net with an extended
end point; the nets so emptied were those left unconnected (DRT-0206). Why each of the 9,518 nets was not
reached was not read net by net.

Fix
---

Extraction runs in a stage of its own (``flow/extract.tcl``), and the repair reads its SPEF. The repair
notes every net's guides before it and gives them back to every net that kept its wires
(``keep_guides``), and routes rounds 0 to 6 (``flow/rounds.tcl``). ``drop_extended_wires`` is gone. A net
that the router still refuses loses its wires and is routed again, and is named in the log.

============================================  ===========  =============  =========  ========
Probe on the ``route-4`` route                Cells added  Nets changed   Markers    Time
============================================  ===========  =============  =========  ========
No change, rounds 0 to 2                      0            0              716        198 s
20 hold buffers, rounds 0 to 3                24           48             204        290 s
Full repair, extraction in the same session   83           1,514          stopped    DRT-1010
============================================  ===========  =============  =========  ========

With 20 hold buffers the rounds ended at 750, 721, 722 and 204 markers, against 192 before the change. The
full repair (301 cells resized, 2 buffers, 10 clones, 26 hold buffers) with its extraction in its own
session had not been routed when the machine was lost.

On the closing route
--------------------

The closing run (record "Closing flow") ran the repair stage on its own detailed route (one marker), with the
extraction in its own stage, at 12 threads:

.. code-block:: text

   [INFO RSZ-0034] Found 681 slew violations.
   [INFO RSZ-0039] Resized 450 instances.
   [INFO RSZ-0038] Inserted 104 buffers in 258 nets.
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   eco: 60889 cells held, 209 cells added
   eco: 1621 nets changed
   reroute: old guides given back to 0 nets that kept their wires

The router read the routed database back without DRT-1010 and connected every net, so the fault of
``route-4`` is gone. The route of the changes did not converge, though:

==========================  =======  =======  =======  =======  =======  =======  =======
Route                       0        1        2        3        4        5        6
==========================  =======  =======  =======  =======  =======  =======  =======
After the repair            13,370   4,238    3,568    1,352    918      612      412
Antenna round 1 (269 dio.)  6,997    2,500    2,067    942      792      651      624
Antenna round 2 (17 dio.)   1,491    1,100    1,078    802      779      731      720
==========================  =======  =======  =======  =======  =======  =======  =======

Rounds 0 to 2 route the nets without wires around the kept ones, and the router's repair only starts at
round 3, where its schedule starts over; seven rounds are far too few for 1,621 changed nets, and each
antenna round's route begins again from that schedule, so markers grew. The stage was stopped in its third
antenna round, after 35 minutes. A repair of about 100 cells has therefore not been shown to route back to
the count before it; the issue's bar is not met. The closing flow finishes from the detailed route instead
(``FINAL_FROM ?= droute``), and the production revision routes its changes in ten rounds without antenna
rounds. The next step is a route of the changes with the full schedule of rounds 0 to 20, or the router's
incremental mode on the repaired nets only; neither has been run.

Held wires
----------

The router moves the wires of nets that it was not asked to route, the clock trunks among them, and neither a
``FIXED`` wire type nor ``dont_touch`` stops it. The production revision's eight open trunk nets came from
that. ``flow/held_route.py`` therefore routes in a session of its own, read from the DEF of the repaired
database. Every net that keeps its route is turned into special wiring (its segments and vias from the wire
path iterator, its patches from the DEF), which the router takes as fixed shapes. The nets to route are the
changed ones, the held nets with metal 1 over or within a halo of a changed cell, and the nets of the
detailed route's markers and antenna faults. After the route, the routed nets' entries are spliced into the
original DEF beside the held nets' own wiring, and ``flow/held_merge.tcl`` reads the result back into a
database. A pass that leaves markers frees the held nets named in them and those within 3 um of them, and
routes again from the original DEF.

These trials ran on copies of the closing route (commit 73255bf for the flow through the detailed route) at
12 threads unless noted:

==================================================  ========  ========  ==============================  ======
Trial                                               Routed    Held      Markers by round                Time
==================================================  ========  ========  ==============================  ======
The closing route's short only (4 threads)          2         54,545    162, 151, 109 ... 31 (round 9)  114 s
Repair at the placement's margins, halo 0           2,492     52,264    36,057, 5,716 (3), 1,407 (16)   2,194 s
Repair at the stage's margins, halo 0               797       53,926    6,980, 631 (3), 271 (16)        484 s
The same, diodes first, halo 1 um                   1,667     53,056    18,724, 2,592 (3), 731 (13)     stopped
==================================================  ========  ========  ==============================  ======

With its neighbours held, the short of the closing route cannot be mended: all 31 markers are between
net14290 and held nets (``g_link[0].u_lane.lane_data[2]``, net13720, net13331 and others). In the larger
trials the markers lie in the area east of the middle macro row (x 2,700 to 2,970 um, y 890 to 1,260 um),
where the full route also needed its last rounds, and they stop falling after about ten rounds. An antenna
round on the third trial (53 diodes) raised its 325 markers to 1,499 and then to 593. No held route of the
repair reached a marker count near the detailed route's one, so ``lra`` routes every signal net again around
its held clock tree (about 54,000 nets), which is the accepted stand-in; the production revision, whose
clock tree must not change, keeps the held route of the nets near its changes.

Every signal net again
----------------------

The release run (record "Release run") routed all 53,478 signal nets of the repaired database again, with the
1,190 unchanged clock nets held, at 12 threads. Rounds 0 to 20 took 7,254 s (the detailed route of the same
placement: 6,056 s) and fell more slowly than the detailed route, whose clock nets were routed with the rest:

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      46,590      7      1,150       14     245
1      28,150      8      957         15     227
2      26,607      9      835         16     201
3      7,805       10     484         17     310
4      3,197       11     407         18     243
5      1,908       12     339         19     221
6      1,513       13     262         20     171
=====  ==========  =====  ==========  =====  ==========

The new route broke the antenna rule on 479 nets (the detailed route: 104, after the global route's diodes),
because the diodes that the global-route stage placed protect the old routes. The antenna round inserted
1,623 diodes, and its route of rounds 0 to 20 went from 19,303 to 269 markers; the whole stage took 10,105 s.

A mend stage then freed the nets named in the 269 markers and those within 3 um of them (1,620 nets, 1,453 of
them near a marker) and routed them around the held wires of the other 53,122. Its rounds 0 to 9 went 30,573,
19,969, 18,609, 5,507, 3,156, 2,498, 2,133, 1,809, 1,694 and 1,593, far above the 269 it started from, and it
was stopped. Freeing the nets of a crowded area while its neighbours stay fixed leaves the router less room
than the full route had, as in the trials above. The final stage starts from the full route.
