Registers at their pins
=======================

Release 1.0 signs off ``lra`` and misses the production revision's 1.0 ns transition limit on 393 pins at ss
(record "Release 1.0"). This record reads where those pins come from on the release build and follows the
placement changes that the reading points to up to global routing.

Reading the release build
-------------------------

``make reading`` (``scripts/reading``) ran on the release build's ``flow/lra`` folder and the release sign-off's
slew report of ``lra_eco`` at ss (the scripts of commit 63ccce1), with no flow stage run. The 393 pins sit on 64 nets, and
172 of them are antenna diodes. 37 nets are routed over 500 um, and they carry 287 of the pins.

=====================================================  =====  ====  ==================  ================
Class (units that the net's buffer chain joins)        Nets   Pins  Longest route (um)  Worst slew (ns)
=====================================================  =====  ====  ==================  ================
one link's receiver to itself                          16     113   1,756               1.340
``link_data`` ports to their receivers                 5      59    1,412               1.086
framer registers to ``out_data`` ports                 3      28    819                 1.124
release, writers and scoreboard across the middle row  5      43    1,664               1.262
other classes                                          35     150   1,997               1.308
=====================================================  =====  ====  ==================  ================

Link 5's three worst nets join receiver cells that the placer put inside both gaps of the middle row, 750 um
apart. They leave the gaps by their north mouths and are routed 1.6 to 1.8 mm for 0.76 mm of half-perimeter.
12 nets (80 pins) pass a gap of the middle row, with 15,687 um of route for 7,943 um of half-perimeter. The
ECO's route of every signal net adds about 3% to these nets; most of the detour is already in the base's
detailed route. Only 9 nets (45 pins, 2,768 um) lie in the box east of the middle row.

The registers stand far from the pins that they serve, against the plan's regions:

===============================  ==================================  ================================
Registers                        Median distance to the pin (um)     Buffers on the path
===============================  ==================================  ================================
read registers of banks 0 to 9   335 (bank 9) to 1,535 (bank 3)      2 to 17
input registers of links 0 to 9  25 (link 3) to 1,457 (link 0)       1 or 2
``out_data`` registers           493 (125 to 1,250)                  2 or 3
===============================  ==================================  ================================

The stored global-route usage of the release build's ``groute.odb`` (``make reading-usage``, usage over
capacity with blockages counted, and the tiles at or over capacity) shows where routing is short:

=========================================  ===============  ===============  ==============  ==============
Area                                       met1             met2             met3            met4
=========================================  ===============  ===============  ==============  ==============
east strip beside the middle row           87.2% (1,627)    72.2% (732)      46.6% (91)      46.2% (226)
south mouths of the middle row's gaps      84.4% (34)       91.9% (52)       63.9% (36)      86.1% (55)
north mouths of the middle row's gaps      81.5% (23)       88.9% (47)       53.5% (8)       73.4% (35)
=========================================  ===============  ===============  ==============  ==============

Placement trials
----------------

Four trials ran ``make flow-groute`` from synthesis in scratch clones, at eight threads, each with one more
change to ``flow/place.tcl``:

- A places every register that a port or a ``dout1`` pin feeds, or that drives a port, directly or through one
  buffer, 1 um inside the core edge or the halo in front of its pin, and holds it there during global
  placement (``FIRM``), then frees it for legalization. 667 port registers and 320 read registers are placed
  so. Fences per unit had stopped the global placer (record "Placement runs"); held registers do not.
- B is A without the output registers.
- C adds to A a partial blockage over the east strip beside the middle row and half of each channel beside it,
  in which global placement may fill 60% of the sites. It is removed before legalization.
- D adds to C a partial blockage of 30% in each gap of the middle row, removed in the same way.

============================  ===========  ========  ========  ========  ========
Figure                        release 1.0  A         B         C         D
============================  ===========  ========  ========  ========  ========
Setup after placement (ns)    +0.023       +0.098    +0.019    -0.344    +0.101
Overflow estimate, placed     3,122        5,672     5,004     5,187     4,323
Global-route overflow         0            182       0         19        0
Wire length, global (mm)      6,016        6,688     6,329     6,826     6,482
Setup at global route (ns)    +0.020       -0.780    +0.082    +0.050    -0.243
Hold at global route (ns)     +0.005       -0.025    -0.092    -0.006    -0.128
Cell area, global (um2)       606,244      607,543   596,900   608,200   602,524
============================  ===========  ========  ========  ========  ========

The overflow estimate is the three-round global route after detailed placement; the global-route figures are
the groute stage's after its repair. Hold at global route is repaired again after the detailed route.
Each register lies within 21 um of its pin in A, C and D (the floorplan check's ``register_reach``: 60 um for
a read register, 100 um for a port register); in B the output registers stay up to 1,438 um away.

Stored global-route usage after the trials, in the same terms as above:

=========================================  ===============  ===============  ==============  ==============
Area (trial)                               met1             met2             met3            met4
=========================================  ===============  ===============  ==============  ==============
east strip beside the middle row (B)       87.8% (1,778)    71.8% (737)      48.7% (118)     45.9% (352)
east strip beside the middle row (C)       83.4% (872)      71.4% (625)      34.6% (28)      49.8% (296)
east strip beside the middle row (D)       83.6% (975)      71.2% (614)      35.3% (77)      44.4% (124)
south mouths of the middle row's gaps (D)  79.0% (24)       94.2% (71)       45.6% (4)       82.8% (53)
north mouths of the middle row's gaps (D)  80.5% (17)       90.6% (50)       51.7% (7)       83.1% (54)
=========================================  ===============  ===============  ==============  ==============

D is the flow at commit 537494a. Its full tiles beside the middle row fall from 1,627 to 975 on met1 and from
226 to 124 on met4, and the gaps of the middle row hold almost no cells. The mouths of the gaps are as full as
before on met2 and met4: the wires between the two channels still pass there, from the writers of banks 0 to 5
in the write channel to the scoreboard in the read channel and from the release to the receivers. Setup at
global route is -0.243 ns on one path from the release's counter to link 5's receiver (a 2 mm buffered wire
and eleven gates) and -0.099 ns on a second into link 6's receiver, which the repair at global route left.
A build of commit 537494a from synthesis gave the same figures as D.

Detailed route and post-route repair
------------------------------------

The build of 537494a went on in the same clone, brought to each later commit before the stage that the commit
changed (stage times from the stage logs; routing at 12 threads, the rest at 8):

=====================================  ==================  ==================
Figure                                 release 1.0         537494a and later
=====================================  ==================  ==================
Detailed route, time                   4,334 s             1,595 s
Detailed route, markers left           0                   0
Detailed route, wire length            4,909 mm            5,390 mm
Setup on the extracted route (ss)      -0.187 ns           -0.560 ns
Hold on the extracted route (ff)       -0.065 ns           +0.003 ns
Clock insertion, extracted (ss, max)   3.453 ns            3.393 ns
=====================================  ==================  ==================

The clock tree that the registers at their pins give has twelve trunk inverters where the earlier one had
nine, and the post-route repair's list of tuned trunk masters named one that no longer exists
(``STA-0125``). The repair now sizes the trunk by timing, one inverter at a time, root first (commit
77256ec): the root took ``inv_16``, and the latest register clock arrival at ss fell from 3.393 to 2.914 ns,
the spread of arrivals from 1.046 to 0.795 ns.

The post-route repair, with slew now repaired toward 0.95 ns (37% under the base's 1.5 ns), found 1,501 slew
and 93 capacitance misses, resized 1,036 cells and added 284 buffers, 126 hold buffers and 294 diodes, and
brought setup to +0.005 ns by its own estimate (the worst path being the release counter's into link 5's
receiver, -0.366 ns before). It changed 3,563 nets against release 1.0's 1,806.

Route of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 6a0f565 the route after the post-route repair took only the changed nets around the held wires.
Its first pass routed 7,051 nets, the 3,563 changed ones and 3,488 held nets beside the changed cells, around
46,467 held nets. It did not converge::

    iteration   0     1     2     3     4     5     6     7     8     9    10    11    12    13    14    15    16    17    18
    markers 35,687 8,457 4,319 3,145 2,618 2,323 2,015 1,868 1,592 1,483 1,422 1,374 1,340 1,308 1,284 2,327 1,621 1,469 1,364

It took 1,792 s to reach 1,364 markers, and its antenna round started again from 21,047. The stage was
stopped there, and ``lra`` routes every signal net again after the repair, as in release 1.0 (commit
b52ebd3). A change of about 100 cells, as the next step would need, was not tried.

Route of every signal net, resize and mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route of every signal net around the 1,264 held clock nets (commit b52ebd3) took 3,779 s to its 20th
round, where it stood at 145 markers, and its antenna round then ended at 302; the stage took 6,299 s against
release 1.0's 10,097 s. Its markers were left to the rounds after it::

    route of every signal net   46,980 26,953 24,603 5,668 2,070 958 590 375 301 245 192 153 145 142 141 139 137 211 165 159 145
    its antenna round           29,080 8,224 7,150 2,019 ... 282 351 321 311 302

The resize stage then stopped on ``DPL-0033``: a diode that the route's antenna repair had placed against a
``conb_1`` failed the tie cell's padding when the changes were legalized. The legalization now frees such
diodes (commit d732e36, one diode here); the post-route repair, run again with it, wrote the same change files,
so its route did not run again. The resize added 72 buffers and resized 93 cells (294 nets; release 1.0: 24
and 25, 85 nets), and its route of those nets with the 381 held nets beside them stood at 134 markers after
20 rounds and 266 after its antenna round (release 1.0: 43).

The first mend round, repairing toward 0.95 ns, changed 808 nets and listed 93 nets of the resize's markers and
29 over an antenna ratio. Its route of 2,082 nets (1,155 held nets beside the changes) stood at 743 markers
after 16 rounds and was stopped::

    29,225 14,743 13,588 2,804 1,576 1,330 1,178 1,080 973 935 875 840 812 790 779 743

The mend rounds keep the base's own limits again (commit b3223df), as in release 1.0. With them the build
ran on to its GDS, but the routes of the changed nets left markers after every round:

==========================  ==================  =================  ==================
Stage                       nets changed        markers (shorts)   release 1.0
==========================  ==================  =================  ==================
resize                      294                 266 (100)          43
mend (first round)          6, and 93 marked    204 (51)           4
mend (second round)         0, and 33 marked    110 (21)           0
==========================  ==================  =================  ==================

The resize's 266 markers are spread over the west half of the write channel, the read channel and the box
east of the middle row, with no 250 um square holding more than 36; 166 are metal spacing and 100 shorts, and
42 name a clock net. Which of their nets were held wires was not read. ``lra`` from this build therefore carries 110 router markers and was not signed off;
``lra_eco`` was not built from it. Its stages from synthesis to GDS took 11,405 s by their logs, against
release 1.0's 17,356 s; the changed-net route that was stopped and the first mend round toward 0.95 ns are
not in that sum.

.. image:: pins_routed.png

The picture shows this build's final cells in the colors of the README's picture: the read registers in a
line in front of each bank's read pins, the port registers along the west and east edges, the middle row's
gaps nearly empty, and the east box spread over the read channel's east end.

What was not run
----------------

- No trial was taken past global routing but D's build.
- The trials' placements differ in more than the change that each adds, since global placement starts again
  each time, so a single figure such as setup at global route does not rank them by itself.
