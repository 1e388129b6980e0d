Release run
===========

This pass repairs the routed database at its cause and runs both revisions through sign-off. It began from the
closing run's build (record "Closing flow"), whose stages up to the extraction of the detailed route were up to
date by content hash at every commit of this pass and were not run again. The post-route stages ran at
commit 765e792 (repair and route of ``lra``) and 77ba550 (fill, views, ``lra``'s sign-off and the start of
``lra_eco``), at 12 threads for routing and 8 for the other sessions.

Post-route repair
-----------------

The repair stage (``flow/eco.tcl``) now begins with the faults that sign-off reads, in this order:

- Diodes on the 104 nets of the detailed route that break the antenna rule, placed while every net still has its
  wires (228 diodes).
- The nine clock trunk inverters, built as ``clkinv_16``, swapped for ``inv_12``, ``inv_16``, ``bufinv_8`` and
  ``bufinv_16``. The lane read gates' branch, whose 3.63 ns of insertion at ss failed the own clock check, ran
  through a trunk whose root drove 3.1 mm at 0.79 pF and whose spine stages each saw a 1.06 ns input slew. The
  masters were chosen by timing one swap at a time on the extracted route at ss (3.35 ns, setup 90 ps better).
- Slew and capacitance repaired a third under the limit, setup with 50 ps and hold with 70 ps of margin, so that
  the production revision needs few changes: 450 cells resized, 105 buffers and 90 hold buffers added.
- One cell of each abutting pair that breaks npc.2 moved by one to seven sites (26 pairs). The 19 markers of the
  closing run are all an ``and2_0`` (18 beside an ``o21ai_0``, one beside an ``a222oi_1``) whose nitride poly
  cut tab starts 0.16 um inside its left edge, leaving a notch under the rule's 0.27 um. The placement stages
  pad only ``conb_1``, which the ``and2_0`` also needs.

The route of the changes around held wires did not converge on this design (record "Routing on a routed
database"), so the stage routes every signal net again around the held clock tree: 10,105 s, 269 markers
(234 metal spacing, 35 shorts), 24 nets over the antenna ratio after one antenna round of 1,623 diodes.

==================================  =====================  ==========================
Flow's own figures, extracted       Detailed route         Repaired and routed again
==================================  =====================  ==========================
Setup at ss, func                   -0.187 ns              -0.464 ns (TNS -1.510 ns)
Hold at ff, func                    -0.065 ns              +0.041 ns
Clock insertion at ss, max          3.453 ns               3.082 ns
Router markers                      1                      269
Antenna nets                        104                    24
==================================  =====================  ==========================

The full route lost 0.28 ns of setup against the kept route, since the repair at the extracted wires sized for
routes that were then replaced.

Production revision
-------------------

``eco/lra_eco.tcl`` added 145 cells and resized 132 (277 against 690 in the closing run), since the base now
repairs toward the production limits. Its held route of 610 changed nets and 754 held nets near the changed
cells went 19,894, 11,541, 10,247, 2,558 ... 643 markers in rounds 0 to 16, and its antenna round ended pass 1
at 1,435. Pass 2 freed 4,789 nets near those markers (3,031 of them held before) and stood at 1,327 after round
16; its antenna round restarted at 50,473 and was at 2,847 after round 6 when these records were written. The
revision was therefore not signed off in this run, and its own checks were not run. A held route does not
converge here, and the production revision may not route its whole netlist again, since its clock tree must
keep its wires; routing the changed nets with only the clock nets held would meet both and is the next step. The
resize run did that (record "Repeaters sized without wires").

Sign-off of ``lra``
-------------------

``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` on the final database, in 1,739 s:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 179 s
   OPEN  electrical   7 of 19 items passed, 294 s
   OPEN  slack        35 of 36 items passed, 295 s
   OPEN  routing      4 of 7 items passed, 564 s
   OPEN  lvs          9 of 10 items passed, 920 s
   OPEN  drc          3 of 4 items passed, 1739 s
   SIGNOFF OPEN lra (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off's routing check reads 15 markers (8 met1 spacing, 7 met1 shorts) where the router counted 269,
since the router also counts its conflicts with the held wires. The four LVS shorts are signal nets against
held clock wires, which the router could not move. The project's own checks:

.. code-block:: text

   OWN_CLOCK PASS: func ss, insertion delay up to 3.24 ns (limit 3.5 ns, extracted parasitics), no clock-path slew limit
   OWN_SRAM_SLEW FAIL: 570 pins on 10 macros, extracted parasitics, worst 1.565 ns at g_link[6].u_bank.u_sram/addr1[0], 8 over 0.5 ns, 530 beyond the view's 0.04 ns tables
   OWN_HOLD_BUFFERS PASS: hold buffers are 0.68 % of cell area (428 cells, 4284.1 of 631788.4 um2), limit under 8 %
   OWN_SCAN_SHIFT PASS: 10 chains, 9625 flops, every bit compared
   OWN_CHECKS FAIL: own-sram-slew

=========================  =====================================  ==================================
Class                      Closing run (detailed route, no ECO)   Release run (repaired, routed again)
=========================  =====================================  ==================================
Routing markers            1                                      15
LVS                        1 short                                4 shorts against clock nets
DRC                        npc.2 19                               m1.2 6
Antennas                   104 nets                               24 nets
Setup at ss                -0.187 ns (1 endpoint)                 -0.464 ns (14 endpoints)
Hold at ff / tt            -0.092 / -0.067 ns                     +0.041 / +0.097 ns
Slew, capacitance at ss    2, 1 pins                              161, 22 pins
Clock insertion at ss      3.63 ns                                3.24 ns
SRAM input slew at ss      0.480 ns                               1.565 ns
Power                      239.6 mW                               239.8 mW
=========================  =====================================  ==================================

The repair cleared hold, npc.2 and the clock insertion at their causes, and the route of every signal net that
it needed brought new setup, transition, SRAM slew and routing misses on the nets that it lengthened. The
power split (closing run): the macros take 124.8 mW, 44.8 mW from the SRAM view and the 8 mW a macro that the
sign-off adds on top; the clock tree 29.4 mW, the registers 32.4 mW, the repair buffers about 36 mW, of which
13.8 mW on the SRAM read data, whose lane registers lie 0.6 to 1.2 mm from the read pins.

``runs/signoff.csv`` holds the ``lra`` figures that this run's ``--record`` wrote; its ``lra_eco`` rows are
still the closing run's.
