Closing the production revision on its extracted wires
=======================================================

This pass takes up the two misses that the mend run left on ``lra_eco`` (record "Mending the routed
database"): 462 slew pins over the revision's 1.0 ns at ss and one setup endpoint at -0.017 ns. It began
from the mend run's build: ``lra`` and the production revision's ECO, its route and its two mend rounds have
the same content at this pass's commit and were not run again (the four mend repairs ran again, since their
script changed, and wrote the same change files, so their routes stood). The ten closing rounds ran
at commits 7ae024c (rounds 1 to 5), 2e68d3f (6 to 8) and 90c86ce (9 and 10), whose earlier rounds have the same
content, at 12 threads for routing and 8 for the other sessions. Trials ran in the same build folder at
earlier forms of the stage. The rounds did not converge, so the flow keeps the mend run's ``lra_eco`` and the
closing rounds stand as an attempt that ``ECO_FINAL_FROM=close10`` selects; the sign-off of its result is
given under "Outcome".

Cause
-----

Read on the mend run's final ``lra_eco`` with its extracted parasitics at ss:

- The 462 slew pins lie on 75 nets, 20 of those pins on 7 nets in the congested region east of the middle
  macro row. Most are long nets that the ECO's route of every signal net lengthened
  after its repair: ``net14614`` (a ``clkbuf_8`` driving 17 pins, 9 of them diodes) has 0.32 pF of wire, and
  its slew rises from 0.85 ns at the driver to 1.26 ns at the far pins; the others include ``buf_1``
  repeaters of the ECO's own repair on nets that routed at 250 to 300 um, a register (``read_data[31]`` of lane
  2, an ``sdfxtp_1``) driving 350 um, and ``a222oi_1`` gates whose own output slew is near 1.1 ns on short
  nets.
- ``repair_design`` on the extracted parasitics finds these faults but leaves 110 pins on 19 nets as they are:
  it buffers a net along its own Steiner estimate of the wire, which reads a detoured route as short, and it
  resizes a driver only for the driver's own pin.
- The setup miss runs from ``u_config.active_gap[1]_reg`` through 16 cells to the enable of the clock gate
  ``u_release.u_snapshot_gate.u_cell``. One of its nets is ``net11607``, a ``clkbuf_8`` driving 0.347 pF, whose
  slew reaches 1.04 ns at the next cell; the ECO's setup repair read the path met on the base's wires.

Fix
---

Closing rounds after the mend rounds, each a stage of the flow on the database before it (the mend stages'
script, ``flow/mend.tcl``, with new settings):

1. Rounds 1 and 3: extract, list the router check's markers, repair slew and capacitance with a 5% margin as
   the mend stage does, then size up the driver of each net still over the limit to the master of its
   function that gives the net its lowest slew on the extracted wires (clock buffers on data nets become
   buffers). A register, whose master stays, and a driver that no master brings under the limit get a
   ``buf_8`` for their loads more than 50 um away: at those loads' centre behind a buffer, beside the driver
   behind any other cell. Then repair setup by sizing and pin swaps with 0.05 ns of margin, place the
   changes with every other cell held, and route the changed and marked nets around the held wires with up
   to three antenna rounds.
2. Rounds 2 and 4 to 10: route again the nets of the router check's markers, as the mend stages do.
3. In rounds 1 and 3 every cell whose centre lies between 2,250 and 2,800 um in x and 950 and 1,300 um in y,
   and every net with a pin on one, is held dont_touch during the repairs: the congested region east of the
   middle macro row, where the route around held wires does not converge.

Trials
------

All on the mend run's ``lra_eco``, in the same build:

==============================  ================================  ================================  ==============================
Trial                           A: repairs everywhere             B: region kept, buffers           C: region kept, buffers at
                                                                  halfway                           the loads' centre, region's
                                                                                                    drivers sized where they fit
==============================  ================================  ================================  ==============================
Repair                          143 resized, 52 buffers on        107 resized, 47 buffers on        as B, and 7 drivers sized in
                                148 nets; 1 setup resize          130 nets; 12 sized, 7 buffered    place in the region
Nets changed                    491                               403                               419
Router check after round 1      319 (161 in the region)           134                               205 (51 in the region)
Slew pins after round 1 (ss)    97                                72 (42 driven in the region)      47
Router check after round 2      296                               33                                112 (57 in the region)
Rounds 1 and 2                  1,703 + 2,116 s                   744 + 430 s                       1,386 + 336 s
==============================  ================================  ================================  ==============================

Trial A changed 21 cells in the region and its markers there did not come down in the second round; trial C
sized 7 drivers in the region only where the larger master fitted without moving a cell, and its markers
there still rose from 51 to 57. The flow keeps the region out of the repairs (B), which leaves its own slew
faults open. Trial B's two buffers that were started halfway between driver and loads landed on macros and
were legalised up to 203 um away, back beside their drivers; the flow starts them at the loads' centre
instead.

The run's rounds
----------------

========================  ==================  ==============  ================  ==============  ==============
Round                     1 (repair)          2 (markers)     3 (repair)        4 (markers)     5 (markers)
========================  ==================  ==============  ================  ==============  ==============
Router check before it    6                   181             52                38              35
Slew pins before it (ss)  462                 60              110               51              51
Slew faults repaired      194: 107 resized,   none            46: 19 resized,   none            none
                          47 buffers                          3 buffers
Drivers sized, buffered   12, 7 of 27         none            3, 1 of 12        none            none
Setup repair              none needed         none            none needed       none            none
                          (+0.130 ns)                         (+0.102 ns)
Nets routed               1,030               152             220               38              24
Stage time (s)            35 + 117 + 939      38 + 75 + 390   42 + 129 + 706    41 + 89 + 491   38 + 76 + 418
========================  ==================  ==============  ================  ==============  ==============

The router check before round 1 is that of the mend run's result (5 trunk markers and one single-net marker,
none counted by sign-off); the slew pins before each round are the flow's count at ss on the extraction of the
round before, by the revision's flow SDC. Setup at ss on those extractions stayed between +0.096 and +0.114 ns
from round 2 on, hold at ss and ff at +0.008 and +0.003 ns or better with the flow's hold margin. The router
check after round 5 found 28 markers: 8 at the south mouth of the channel between the second and third macros
of the middle row (1,600 to 1,650 um in x, 900 to 1,000 um in y), where the sized ``buf_16`` drivers' nets
cross, 5 on the clock trunk's own nets, and the rest scattered. The markers there came from round 4, which
routed 38 nets and left 18 at that mouth against 5 before it. Rounds 6 to 8 routed the marked nets again:

========================  ==============  ==============  ==============
Round                     6 (markers)     7 (markers)     8 (markers)
========================  ==============  ==============  ==============
Router check before it    28              25              29
Slew pins before it (ss)  51              55              55
Nets routed               22              18              24
Stage time (s)            34 + 68 + 258   34 + 65 + 238   35 + 66 + 603
========================  ==============  ==============  ==============

The router check after round 8 found 16 markers: 5 on the clock trunk's nets and 2 of one net alone, which
sign-off's routing check does not count, and 9 between two nets (4 of them shorts), 6 of those at the channel
mouth. Rounds 9 and 10 routed 12 and 7 nets (37 + 77 + 147 s and 35 + 70 + 112 s) and left 11 and 13 markers:
after round 10 the 5 trunk markers, the single-net marker on ``net12282``, one met2 spacing marker between
``_08986_`` and a ``VPWR`` stripe that every round since round 8 kept, and 5 shorts at the channel mouth, 2 of
them with the clock net ``clknet_2_3__leaf_clk_cluster_69_out``. Antennas were clean after every round. Of the
51 slew pins after round 3, 42 lie on 8 nets driven from inside the kept region (``buf_1`` to ``buf_4``
repeaters of the ECO's repair, and one ``nand3_1``), and the worst is 1.22 ns at ``load_slew85``.

Outcome
-------

After the rounds, a sign-off of round 10's database ran (``make flow-handoff-eco
ECO_FINAL_FROM=close10``, then ``signoff run signoff/lra_eco.toml -D flow=build/flow -j 10`` with its own
``--out`` and without ``--record``, at commit 4583437, whose flow is that of 90c86ce). Its rows, from its log:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 262 s
   OPEN  electrical   17 of 19 items passed, 292 s
           fail slew/func/ss_100C_1v60: 55 pins over; worst _49104_/B2 1.224 ns (at most 1), place13381/A 1.224 ns (at most 1)
   FAIL  slack        36 of 37 items passed, 298 s
           fail pending/*: nothing fails under the pending row lra_eco:slack: remove the row
   PASS  frozen       5 of 5 items passed, 337 s
   PASS  ir           2 of 2 items passed, 506 s
   FAIL  routing      4 of 8 items passed, 521 s
           fail shorts: 4 shorts: net11885 to net19052 on met1 at 1629.550 956.930 um, net11891 to net14586 on met2 at 1602.870 950.810 um, clknet_2_3__leaf_clk_cluster_69_out to net12054 on met2 at 1628.630 949.620 um, net12054 to net18950 on met2 at 1629.090 949.620 um

The slack row fails only because the pending row for the setup miss has nothing left under it: setup is met at
every corner. The routing row also lists the met2 spacing marker between ``VPWR`` and ``_08986_``. LVS failed
(``FAIL  lvs  9 of 10 items passed, 1021 s``) with 3 shorts, the same nets as the routing row's. Its DRC row
and verdict line, read from the same log after it ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1762 s
           fail rule/m2.2: 1 of 'm2.2 : min. m2 spacing : 0.14um' at (1636.01, 788.57) in lra
   FAIL  record       16 of 17 items passed, 0 s
           fail eco_changed_fraction: 0.011321, recorded as 0.0084522 (within 0.000169)
   SIGNOFF FAIL lra_eco (not signed off): 24 passed; failed: routing, drc, lvs, slack, record; open: electrical; not applicable: lock, rebuilt, levels, faults

The m2.2 marker is the router's met2 spacing marker between ``_08986_`` and the ``VPWR`` via stack. The record row
fails because this run was compared with the recorded mend run, whose ECO changed fewer cells. The own ECO checks
on the same database: ``OWN_ECO_COUNT PASS: 1231 added, 0 removed, 453 resized, 1684 of 63451 base instances (2.65 %)``
and ``OWN_ECO_FROZEN PASS: 0 changes among 11307 frozen instances``.

=========================  =====================================  =====================================
Class (``lra_eco``)        Mend run                               After closing round 10
=========================  =====================================  =====================================
Setup at ss / tt / ff      -0.017 / +2.601 / +3.584 ns            +0.096 / +2.584 / +3.579 ns
Hold at ss / tt / ff       +0.156 / +0.043 / +0.032 ns            +0.167 / +0.049 / +0.035 ns
Slew pins over 1.0 ns, ss  462 (worst 1.34 ns)                    55 (worst 1.224 ns); after round 3, 42
                                                                  of 51 were driven from the kept region
Routing                    passes                                 4 shorts and 1 spacing marker at the
                                                                  channel mouth and beside a stripe
Antennas                   0                                      0
ECO changes (own count)    1,465 of 63,451 (2.31%)                1,684 of 63,451 (2.65%)
=========================  =====================================  =====================================

A short is a fault in the layout, the two misses are margins, so the flow keeps the mend run's ``lra_eco``
(``ECO_FINAL_FROM=mend_again``) and its two rows in ``signoff/pending`` stand with the mend run's figures. The
closing rounds remain in the flow; ``make flow-eco-gds ECO_FINAL_FROM=close10`` builds their result. What limits
this attempt is the route around held wires in crowded parts of the die: the region east of the middle macro
row, kept out of the repairs here, and the mouths of the channels between the middle row's macros, where
rerouted nets stood at the same places for several rounds.

A later pass added an 11th round with the held nets near the markers freed, which did not converge at the
mouth, and a setup round on the mend run's ``lra_eco``, which the flow now takes (record "Meeting the production
revision's setup by sizing").
