Repeaters sized without wires
=============================

This pass reads the cause of the release run's transition, capacitance and setup misses, mends them on the
routed database, and routes the production revision again. It began from the release run's build (record
"Release run"): the stages up to the post-route repair and its route (``eco``) have the same content at every
commit of this pass and were not run again. The new stage ``resize``, the fill, the views, the production
revision's repair and route, both revisions' sign-off and the project's own checks ran at commit 56df1de, at 12
threads for routing and 8 for the other sessions. Each revision's sign-off ran again with ``--record`` once its
rows of ``signoff/pending`` that no longer had a fault under them were removed: ``lra`` at 6172f4a, ``lra_eco``
at 6d32ea1. The flow and the ECO script are the same at those commits.

Cause
-----

All 161 pins that the release run's sign-off read over 1.5 ns at ss lie on 23 nets, and each of those nets is
driven by a repeater that the post-route repair added (``wire21324`` to ``wire21421`` and
``load_slew21384``): 20 are ``clkbuf_1`` and 3 ``clkbuf_2``, on nets of 302 to 1,585 um. The 22 capacitance
pins are the same repeaters' outputs, and the worst setup path (``link_data[11]`` to
``g_link[0].u_rx.word_in[11]_reg``) runs through ``wire21421``, a ``clkbuf_1`` that drives 1,529 um to the
receiver with 11 diodes on the net (5.39 ns at ss). Lane 0's receiver input registers lie far from their
ports on the west edge: ``link_data[11]`` stands at 0, 2,214 um and its register at 1,158, 1,567 um (1.8 mm
apart in x and y), ``word_in[8]_reg`` 1.4 mm from its port.

The repair stage reads the detailed route's extracted parasitics. The nets that it creates have none, and the
tool says so in its log:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so every new repeater's output was timed as a net without wire, and the smallest master met its limit. The
route after the repair did not lengthen the nets that the detailed route already had: the 164 such nets in the
release run's slew report (which also lists SRAM pins against the view's own limits) came to 50,687 um in the
final route against 50,916 um before it.

Trials on a copy of the detailed route, the repair stage only, at 2 threads:

===============================================  ============  ======================  =========================
Trial                                            Slew faults   Cells changed           The three worst repeaters
===============================================  ============  ======================  =========================
As committed: extracted parasitics               681           450 resized, 105 added  ``clkbuf_1``
Placement estimate instead                       12            1 resized, 12 added     not created
Global-route estimate                            none read     stopped (RSZ-0074)      not created
Extracted, then once more by placement estimate  681, then 35  +25 resized, +15 added  ``buf_4``
===============================================  ============  ======================  =========================

The second trial added 250 hold buffers against 90, and the third stopped in the repair, since its tree from
the global route reached 11 of a net's 13 pins. The placement estimate alone misses what extraction shows (12
faults against 681), and the global-route estimate cannot be built on this database. Repairing on the
extracted parasitics and then once more by the placement estimate, under which the new nets show their length,
sizes the new repeaters and leaves ``clkbuf_1`` on 13 repeaters of the whole design instead of 34.

Fix
---

The repair stage is the right place for the second repair, but a change there routes every signal net again
(2 h 48 min). The new stage ``resize`` (``flow/resize.tcl``) therefore mends the routed database: it repairs
slew and capacitance by the placement estimate with the placement's margin, holding the clock nets, places the
changed cells with every other cell held, and routes the changed nets around the held wires in one pass. It
found 36 slew faults, resized 25 cells and added 24, and changed 85 nets; its route left 22 router markers,
and 43 after an antenna round of 19 diodes, in 508 s. A second pass that freed the 489 nets near those markers
stood at 211 after ten rounds and was stopped. The final stage now starts from ``resize``.

``eco/lra_eco.tcl`` makes the same second repair by the placement estimate after its repair on extracted
parasitics, and reads them again for its timing repair. The production revision then routes every signal net
again around its held clock tree, as ``lra`` does, since its held route of the nets near its changes had stood
at 1,435 and 2,847 markers in the release run.

A held route does work where there is room: five nets picked at random on the release run's final database,
with every other net held, routed with no marker in 66 s at 3 threads.

Sign-off of ``lra``
-------------------

``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` on the final database at commit 6172f4a, in
1,918 s (the first run at 56df1de read the same figures and failed only on the pending row for slack, which no
longer had a fault under it):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 347 s
   OPEN  electrical   15 of 19 items passed, 348 s
   PASS  slack        36 of 36 items passed, 349 s
   OPEN  routing      4 of 8 items passed, 653 s
   OPEN  lvs          9 of 10 items passed, 1077 s
   OPEN  drc          3 of 5 items passed, 1918 s
   SIGNOFF OPEN lra (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks (at 56df1de):

.. code-block:: text

   OWN_CLOCK PASS: func ss, insertion delay up to 3.24 ns (limit 3.5 ns, extracted parasitics), no clock-path slew limit
   OWN_SRAM_SLEW FAIL: 570 pins on 10 macros, extracted parasitics, worst 0.556 ns at g_link[6].u_bank.u_sram/din0[6], 1 over 0.5 ns, 530 beyond the view's 0.04 ns tables
   OWN_HOLD_BUFFERS PASS: hold buffers are 0.68 % of cell area (428 cells, 4284.1 of 632250.1 um2), limit under 8 %
   OWN_SCAN_SHIFT PASS: 10 chains, 9625 flops, every bit compared
   OWN_CHECKS FAIL: own-sram-slew

=========================  =====================================  =====================================
Class                      Release run                            Resize run
=========================  =====================================  =====================================
Setup at ss                -0.464 ns (14 endpoints)               +0.090 ns (passes)
Hold at ff / tt / ss       +0.041 / +0.097 / +0.227 ns            +0.042 / +0.098 / +0.233 ns
Slew, capacitance at ss    161, 22 pins                           3 pins (1.575 ns), 1 pin (85.97 fF)
Slew, capacitance at ff    57, 6 pins                             0, 0
SRAM input slew at ss      1.565 ns (8 pins over 0.5 ns)          0.556 ns (1 pin)
Routing markers            15                                     26
LVS                        4 shorts                               8 shorts
DRC                        m1.2 6                                 m1.2 10, m1.1 2
Antennas                   24 nets                                22 nets
Clock insertion at ss      3.24 ns                                3.24 ns
Cell area                  631,788 um2                            632,250 um2
Power                      239.8 mW                               239.9 mW
=========================  =====================================  =====================================

The resize cleared setup, the slew and capacitance misses at tt and ff and all but one SRAM pin, at the cost
of 11 more routing markers and 4 more shorts from its held route: each of the 11 new markers names a net that
that route routed (191 nets: the 85 changed ones and the held nets with metal 1 within 1 um of a changed cell). The 15
markers of the release run are all still there. The last three slew pins and one capacitance pin are read
over the limit on the extracted route, which the stage's placement estimate reads under it; a repair of those
nets on the extracted parasitics of the final route would reach them.

Production revision
-------------------

``eco/lra_eco.tcl`` on the resized base, at 60 ps of hold uncertainty and 1.0 ns of transition: its repair on
the extracted parasitics found 188 slew faults (107 cells resized, 47 buffers added), the second repair by the
placement estimate 6 more (6 resized), and the hold repair added 67 buffers; 114 cells added and 107 resized in
all (221 against 277 in the release run), 514 nets to route. The route of every signal net around the 1,251
held clock nets went 47,128, 29,049 ... 132 markers in rounds 0 to 20 (7,260 s), and its antenna round (273
nets, 890 diodes) ended at 238, in 9,086 s for the stage. The first sign-off at 56df1de failed only on the
pending rows for slack and parasitics, which no longer had a fault under them; it ran again at 6d32ea1 with
``-j 8``:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 210 s
   PASS  parasitics   3 of 3 items passed, 239 s
   OPEN  electrical   17 of 19 items passed, 246 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  frozen       5 of 5 items passed, 296 s
   OPEN  routing      4 of 7 items passed, 519 s
   OPEN  lvs          9 of 10 items passed, 952 s
   OPEN  drc          3 of 4 items passed, 1728 s
   SIGNOFF OPEN lra_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, rebuilt, levels, faults, record

The project's own checks on ``lra_eco`` (at 56df1de) all passed:

.. code-block:: text

   OWN_CLOCK PASS: func ss, insertion delay up to 3.29 ns (limit 3.5 ns, extracted parasitics), no clock-path slew limit
   OWN_SRAM_SLEW PASS: 570 pins on 10 macros, extracted parasitics, worst 0.486 ns at g_link[6].u_bank.u_sram/din0[6], 0 over 0.5 ns, 530 beyond the view's 0.04 ns tables
   OWN_HOLD_BUFFERS PASS: hold buffers are 0.78 % of cell area (495 cells, 4954.8 of 635951.2 um2), limit under 8 %
   OWN_SCAN_SHIFT PASS: 10 chains, 9625 flops, every bit compared
   OWN_ECO_COUNT PASS: 1004 added, 0 removed, 107 resized, 1111 of 63441 base instances (1.75 %), at most 1903 (3 %)
   OWN_ECO_FROZEN PASS: 0 changes among 11306 frozen instances (clock tree, clock sinks, macros, registers) and 1251 clock nets

The own count includes the 890 diodes of the route's antenna round; the sign-off's frozen check read 0.34% of
instances changed against its own count. Every one of the 22 routing markers is a signal net against a held clock
wire, and so is every LVS short that the report names (5 of 6). Of the release run's 4 such shorts on
``lra``, 3 lie at cells that its repair changed or added (``place11972``, ``_38962_``, ``wire21393``), which
suggests pins of changed cells under the held clock tree's metal 1; this was not read further. The 915 slew pins lie between 1.0 and 1.274 ns at ss: the ECO repairs slew to the limit without
margin, and the route of every signal net after it lengthens nets a little.

===========================  ======================================  ======================================
Class                        Closing run                             Resize run
===========================  ======================================  ======================================
Setup at ss                  -0.336 ns (20 endpoints)                +0.069 ns (passes)
Hold at ff / tt / ss         -0.058 / -0.039 ns / not read           +0.039 / +0.073 / +0.210 ns (passes)
Slew over 1.0 ns at ss       641 pins                                915 pins (worst 1.274 ns)
Capacitance at ss            26 pins                                 none
Clock nets                   8 trunk nets open                       all complete (parasitics pass)
Routing markers              30                                      22
LVS                          8 open trunk nets, 2 shorts             6 shorts against clock nets
DRC                          npc.2 19, m3.6 32, m4.4a 12, m1.2 11,   m1.2 6
                             ct.2 1
Antennas                     112 nets                                13 nets
ECO changes (own count)      690 of 61,352 (1.12%)                   1,111 of 63,441 (1.75%), 890 of them diodes
Frozen cells and clock nets  0 changes (passes)                      0 changes (passes)
===========================  ======================================  ======================================
