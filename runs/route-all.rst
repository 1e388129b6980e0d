Routing every net after the repair
==================================

The build of the registers at their pins (record "Registers at their pins") routed every signal net after the
post-route repair around the held clock nets, and the rounds after it routed only their changed nets around
the held wires. None of them reached a clean route. This record reads where their markers stand and changes
the routes after the post-route repair and the production ECO.

Where the markers stand
-----------------------

The route of every signal net in that build (commits 537494a to b3223df) ended at 302 markers after its
antenna round, which placed 2,501 diodes on 709 nets and routed every signal net once more. 297 of the
markers name a clock net, and every one of those lies on met1 beside a register: a signal wire against a held
clock leaf wire at the register's pins. The held clock nets leave the router no way to move either wire.

The held route's own report also counts its conflicts with the held wiring. The mend stage checks the merged
database with the router's own check, and on that build it counted 123 markers above li1 after the first mend
round and 43 after the second. Two more rounds, run only in that scratch build, left 25 and 16. Release 1.0's
rounds had left 36, 10 and none.

Trials
------

The trials ran in a scratch build that took that build's stages through the extraction of the detailed route,
with the flow scripts of main and routing at 12 threads.

- Every net without a non-default rule was routed again, clock leaf nets among them, so that only the three
  trunk nets of the clock tree stayed held. Before the detailed route, the global route's antenna faults got
  diodes (``repair_antennas -iterations 5 -ratio_margin 30``: 4 nets, 14 diodes). With the antenna round left
  out, the route reached no marker in 1,367 s, and 135 nets stood over an antenna ratio.
- On that clean route, the resize stage's changes (297 nets) were routed around the held wires, 655 nets in
  all with the held nets beside the changed cells. The route stood at 122 to 132 markers in its last rounds
  up to round 20, and at 261 after its antenna round. Its markers were all between routed and held wires on met1
  at cell pins (for example on pin ``B1`` of the ``a222oi_1`` cell ``_35756_``, between the held vias on
  ``A1`` and ``B2``).
- The same route with the held nets of every cell that a routed net reaches also routed (1,873 nets) stood at
  301 markers at round 20. This was not kept.

A route of the changed nets alone thus stands still wherever a changed pin sits between held vias, which on
this placement is where the registers and the repair's cells are dense. A change of about 100 cells was not
tried on its own, since the 297-net change already stood still.

Changes
-------

- The route after the post-route repair routes every net but the trunk, after diodes on the global route's
  antenna faults, and keeps its antenna round, which routes every net once more (commit 51cbed2).
- The resize stage and its route are folded into the post-route repair: after its timing repair it repairs
  slew once more by the placement estimate with every clock net held (commits 51cbed2 and 8a4177b). Before,
  with that repair ahead of the setup repair, the setup repair stopped on ``GRT-0703``.
- The mend rounds follow the post-route repair's route directly.
- The production ECO's route routes every net but the trunk in the same way (commit 5c71fd7), since a route of
  its changed nets around the held wires would meet the same held vias.

Clock nets in the route of every net
------------------------------------

The first build of these changes (commit 5c71fd7, in the release build folder) routed every net but the
trunk after the post-route repair and reached no marker after its antenna round, which placed 287 diodes, in
2,417 s. The first mend round's extraction then read setup at -0.315 ns at ss and hold at -0.524 ns at ss and
-0.264 ns at ff (+0.003 ns at ff before the repair). The worst hold paths are scan hops between links 2, 3
and 0, whose capture clock arrived 0.55 ns late through ``clk_trunk_north_west_2``.

In the route session the global router put every clock net that it routed on the clock layers met3 and met4,
while after the groute stage the leaf nets lie on met1 and met2. The route session reads no timing libraries,
which is the likely reason that the router no longer tells leaf nets apart. Wire length (um) by layer, from the stored wires of the detailed route and of the new route:

==============================  ===============  ======  ======  ======  ======
Net                             Route            met1    met2    met3    met4
==============================  ===============  ======  ======  ======  ======
``clk_trunk_north_west_2_out``  detailed route   132     277     1,017   52
``clk_trunk_north_west_2_out``  new route        236     40      1,024   1,465
``clk_trunk_tap_17_out``        detailed route   13      90      722     66
``clk_trunk_tap_17_out``        new route        17      24      766     253
``clkbuf_gate_33506_1_out``     detailed route   195     237     0       0
``clkbuf_gate_33506_1_out``     new route        6       55      181     207
==============================  ===============  ======  ======  ======  ======

The trunk net is routed again in any case, since the repair sized its driver, but with the leaf nets on
met3 and met4 it took a 1.5 mm detour on met4, and its capacitance at ff rose from 0.197 to 0.360 pF.
Holding the nets between the tree's buffers
-------------------------------------------

Commit d948d4a held the clock nets between buffers (354 nets, the trunk's among them) and routed only the
1,007 leaf nets that reach a register, a clock gate or a macro, on the signal layers; their type is set back
to clock before the result is written. The route stood at 12 markers after 20 rounds (2,139 s) and at 24
after its antenna round (2,846 s). The first mend round's extraction then warned on 90 held clock nets::

    [WARNING RCX-0114] Net 53255 clk_trunk_north_west_0_out does not start from an iterm or a bterm.

and the mend stage stopped on the parasitics that it wrote (``STA-1670``, a net with an empty ``*CONN``
section, ``clknet_0_clk_cluster_17_out``). The held wires were the same as before the route, but their cells
were not: ``clkbuf_0_clk_cluster_17_out`` stood at y = 280.16 um in the route's result against 293.76 um
before it, and the trunk inverter ``clk_trunk_north_west_0`` 6 um east. The antenna repair in the route
session legalizes its diodes and moves the cells beside them, and a held wire stays where its pin was.

Commit cc4230d locked the cells of every held net during each antenna repair and made the stage stop if one
of them moved. The route took 3,229 s to its 20th round (10 markers) and its antenna round ended at 20; then
the stage stopped at 4,208 s::

    held_route: 7 cells of held nets moved, e.g. g_link\[0\].u_rx.u_buffer.g_word\[1\].u_gate.u_cell

The repair sets its own placement status on the cells whose inputs it protects (its source shows this), so the
lock does not hold them, and these clock gates have a routed input and a held output. Commit ddcb700 routes
the nets between the tree's buffers again, keeps the leaf nets on the signal layers and holds only the
unchanged trunk nets (3 here, 29 cells locked). A trunk cell can still move if the repair works on its input
net, and the stage then stops.

Commit ddcb700 gave the cleanest route so far: no marker after 14 rounds, 275 diodes and no marker after its
antenna round, 3,018 s in all, no cell of a held net moved, and no extraction warning. The mend round's
check of the merged database counted 3 markers above li1. Its reading of the extracted route, before its own
repair::

    report: slow setup wns -0.356 ns tns -0.356 ns
    slow hold wns -0.112 ns tns -1.748 ns
    fast setup wns 4.985 ns tns 0.000 ns
    fast hold wns -0.130 ns tns -2.920 ns

The worst setup path is the release counter's into link 5's receiver, which the post-route repair had taken
to +0.005 ns by its own estimate. The worst hold path at ff, ``g_link[9].u_rx.u_buffer.words[64]_reg`` to
``g_link[9].u_rx.header_crossing[6]_reg``, has its capture clock 0.395 ns behind its launch clock, so the
route of the nets between the tree's buffers still moves the skew by more than the post-route repair's
70 ps of hold margin. The mend rounds repair neither setup nor hold. The build went on through both mend rounds, whose
routes of 35 and 7 nets left 24 and no router markers (3 and 6 markers above li1 by the mend stages' check
before them), to the GDS and the timing views. The flow's timing of the final database on the views'
parasitics (``make flow-timing``)::

    mode_timing: func ss setup wns -0.379 ns tns -0.379 ns
    func ss hold wns -0.119 ns tns -1.921 ns
    func tt hold wns -0.191 ns tns -5.049 ns
    func ff hold wns -0.132 ns tns -2.995 ns

so ``lra`` from this route would miss setup and hold in sign-off. ``lra``'s hand-off views were written and
passed the abstract check. ``lra_eco``'s ECO then stopped in its setup repair, after its slew repair by the
placement estimate::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: lra_eco.tcl, 46 GRT-0703

as the post-route repair did before its placement-estimate repair was moved after the timing repair
(commit 8a4177b). No sign-off ran on this build.

==========================  ==============  ===============  ================  ===============
Route after the repair      time (s)        router markers   setup at ss (ns)  hold at ff (ns)
==========================  ==============  ===============  ================  ===============
5c71fd7, all but trunk      2,417           0                -0.315            -0.264
d948d4a, leaves only        2,846           24               not read          not read
cc4230d, leaves, locked     stopped, 4,208  20               not read          not read
ddcb700, all but trunk      3,018           0                -0.356            -0.130
==========================  ==============  ===============  ================  ===============

Router markers are the route's own count after its antenna round; setup and hold are the first mend round's
reading of the extracted route. Before the route, the post-route repair's estimate was +0.005 ns of setup and
hold repaired with 70 ps of margin.

.. image:: allroute_routed.png

The picture shows the final cells of the ddcb700 build in the colors of the README's picture; the flow's
``image_routed`` stage (``flow/image.tcl`` and ``flow/image.py``) drew it.

Mending timing after the route
------------------------------

Commit 2fb2ebc gave the mend rounds a hold mend and turned on their setup sizing (``MEND_HOLD=1``,
``MEND_SETUP_SIZE=1``). The hold mend puts one cell in front of each endpoint under 50 ps of hold slack at
either corner, beside the pin, which it alone drives: the cell of least delay from ``buf_1`` up to
``dlygate4sd3_1`` that brings the endpoint to the margin without taking its setup slack under the margin or
its figure before. On the ddcb700 route the first mend's sizing took setup from -0.356 to +0.076 ns (10
drivers on the release counter's path), and the hold mend took 152 endpoints from -0.130 ns at worst to
+0.038 ns by the flow's timing. The route of those changes around the held wires freed 854 nets (486 of them
held nets beside the changed cells) and stood at about 290 markers after 20 rounds, all but a few on met1;
the build was stopped there.

Holding the tree's nets again
-----------------------------

Commit 53b108a holds the clock nets between the tree's buffers and into its clock gates in the route of every
net, as d948d4a did, and routes only the leaf nets into registers and macros with the signal nets. After each
antenna repair, a cell of a held net that the repair moved goes back to its place, and the diodes of the
routed nets are legalized around it, with their global route brought up to date.

A first build of this, in which the nets into clock gates still counted as leaf nets (the working tree of
53b108a without its clock-gate rule), routed them on met1 and met2: ``clk_trunk_tap_12_out`` had 1,161 um on
met3 after the detailed route and 1,160 um on met1 after this one, and the resized trunk nets went the same
way (``clk_trunk_south_west_0_out``: 1,771 um on met3 before, on met1 after). The first mend read hold
-0.463 ns at ss and -0.230 ns at ff, with 277 endpoints under the hold mend's margin, and clock insertion at
ss up to 3.832 ns. The build was stopped during the mend's route.

With the nets into clock gates held (commit 53b108a), the route held 373 nets and routed 979 leaf nets with
the rest. The antenna repair moved one cell of a held net (``u_release.u_snapshot_gate.u_cell``), which went
back. The route stood at 10 markers after 20 rounds (2,786 s) and at 20 after its antenna round (3,532 s).
The first mend's reading of the extracted route, before its own repair::

    report: slow setup wns -0.665 ns tns -0.850 ns
    slow hold wns 0.195 ns tns 0.000 ns
    fast setup wns 5.101 ns tns 0.000 ns
    fast hold wns 0.004 ns tns 0.000 ns
    slow clock insertion min 2.211 mean 2.594 max 3.002 ns over 9625 registers

Hold thus stays where the post-route repair left it, and the skew is within the tree's own (insertion at ss
2.348 to 3.393 ns after the detailed route). Setup misses on two endpoints, the release counter's long path
into link 5's receiver among them, which the post-route repair had taken to +0.005 ns by its estimate. The
mend made 15 sizing moves on 13 drivers of that path (setup +0.004 ns), delayed 12 endpoints (11 ``buf_1``, one
``dlygate4sd1_1``) and buffered 2 SRAM inputs. Its route of 251 nets (144 of them held nets beside the
changed cells) stood at 59 markers after 20 rounds and at 121 after its antenna round (119 on met1, 2 on mcon);
the second mend's check of the merged database counted 23 markers above li1. The second mend read setup -0.009 ns and hold -0.016 ns at ff on one endpoint each; it sized one driver
(setup +0.062 ns) and delayed 2 endpoints. Its route of 24 nets (35 with the held nets beside the changed
cells) left 14 markers by the route's own count. Two more passes of that route, each routing again from the
mend's result with the held nets within 3 um of the last pass's markers freed as well, stood at 93 markers
(152 nets) and at about 300 (the third pass, stopped at round 19), since each pass routes its nets anew and
the freed nets meet more held vias. The second round therefore keeps one pass, and more rounds of one pass
follow it (commits 6a7875d and 99d60a8), each routing the nets of the markers that the router's check finds on
the merged database:

=========  ==========================  ===========  ============================  ================
Round      markers above li1 (check)   nets routed  route's own count (markers)   setup at ss (ns)
=========  ==========================  ===========  ============================  ================
first      14                          251          121                           -0.665
second     23                          35           14                            -0.009
third      6                           5            5                             +0.052
fourth     4                           13           1                             +0.052
fifth      3                           1            0                             +0.054
sixth      3                           4            0                             +0.054
=========  ==========================  ===========  ============================  ================

The check's count is the round's reading of the database before its repair, and the setup figure the round's
reading of the extracted route before its sizing; hold at ff read +0.004, -0.016, +0.057, +0.057 and
+0.057 ns. Two of the fifth round's three markers lie on the clock trunk's own net
(``clk_trunk_north_west_3_out``, met3), which the check holds to its non-default rule's spacing and the
round leaves as it is, as every round before it did; the third is on ``net9332`` (met1), which the round
routed again; the sixth round's check found the same three. A second pass of the fourth round, freeing the
23 held nets within 3 um of its one marker, stood at 28 markers and was not kept.

A sign-off of the fifth round's final database (``signoff run signoff/lra.toml --record`` at 6a7875d) passed
every check up to and including routing (6 of 6), setup and hold in every mode and corner among them, and
failed electrical: 26 pins over 1.5 ns at ss in ``func`` and ``shift``, worst 1.957 ns on
``g_link[0].u_lane.read_data[0]_reg/SCE`` and the diodes beside it. They are the loads of one scan enable
net, ``net1145``, which a ``buf_16`` (``wire1145``) drives to 13 registers and 13 diodes, and which the
rounds' ``repair_design`` left, as it leaves nets whose route it reads shorter than it is. That run was
stopped during its DRC, before it wrote its record. The sixth round (commit 99d60a8) adds the mend stage's
sizing on the extracted wires (``MEND_WIRE_SLEW=1``): it put a ``buf_8`` in front of the net's loads and
routed 4 nets with no marker.

The flow's timing of the sixth round's final database on the views' parasitics (``make flow-timing`` at
99d60a8)::

    mode_timing: func ss setup wns 0.054 ns tns 0.000 ns
    func ss hold wns 0.207 ns tns 0.000 ns
    func ss max slew violations 0
    func tt hold wns 0.075 ns tns 0.000 ns
    func ff hold wns 0.057 ns tns 0.000 ns
    shift ss hold wns 0.207 ns tns 0.000 ns
    shift ff hold wns 0.057 ns tns 0.000 ns

``lra``'s hand-off views were written and passed the abstract check (6 of 6).

A detailed route of the merged database itself was also tried on the first mend's result, with the wires of
the 15 nets in its markers removed and the rest kept: the merged database holds no global-route guides, so
only those 15 nets got guides, and the router stood at 741 violations from its first to its tenth round. It
was stopped and not kept.
Sign-off of ``lra``
------------------

``signoff run signoff/lra.toml --record`` in the project folder at 99d60a8, on the sixth round's final
database, gave ``SIGNOFF PASS lra: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (DRC
3 of 3 after 2,501 s; figures in ``runs/signoff.csv``). Setup at ss, tt and ff in ``func`` +0.054, +4.352 and +4.887 ns, hold
+0.208, +0.075 and +0.057 ns; electrical 19 of 19, routing 6 of 6, LVS 10 of 10, antennas, IR (0.58% on
VGND) and every check before them passed. The project's own checks (``scripts/own.mk own-checks`` on the same
build) passed: scan shift through all ten chains, four-state simulation, clock insertion up to 3.38 ns at
ss, SRAM input slew 0.454 ns at worst, hold buffers 0.83% of cell area (528 cells, the mend rounds' 14
delay cells not among them), floorplan, and each self-test. The release bars, applied to the same build by
``signoff run signoff/lra.toml --release`` in the project folder at 0d7c78e, pass: ``SIGNOFF PASS lra: 30
passed; not applicable: frozen, rebuilt, levels, faults`` (DRC 3 of 3 after 2,578 s; setup +0.054 ns and hold
+0.057 ns at worst, power 234.5 mW on the workload).

.. image:: allroute6_routed.png

The picture shows the final cells of this build in the colors of the README's picture; the flow's
``image_routed`` stage drew it.

The production revision on this base
------------------------------------

``lra_eco`` was built on this build's ``lra`` (commits 0d7c78e to 197757e, in the same build folder). Its
ECO repair (``lra_eco_repair``, 156 s) added 116 cells and resized 185, and changed 676 nets; the ECO's
route of every net but the 385 held clock nets took 3,090 s and left 6 markers by its own count after its
antenna round. The first mend round's extraction read the production limits on that route::

    report: slow setup wns -0.303 ns tns -0.303 ns
    fast hold wns 0.048 ns tns 0.000 ns
    max slew violations 879

The 877 slew pins over 1.0 ns at ss (worst 1.48 ns) are 394 antenna diodes, 98 scan enable inputs (``SCE``)
and the loads of long nets. The round sized 23 drivers and buffered 27 on 47 nets, sized the worst setup
path to -0.136 ns and delayed 3 endpoints, and changed 489 nets. Routed around the held wires, as the base's
rounds do, its 494 nets stood at 875 markers, 370 of them in the box east of the middle macro row (x 2,250 to
2,800 um, y 950 to 1,300 um), and the second round's route of 259 nets was stopped in its antenna round at
about 670 violations. Commit 197757e therefore routes every net but the held clock nets again in the first
mend round, as the ECO does, and runs five rounds of one pass. Its first run of that route stopped in the
merge with DPL-0033: the antenna repair's legalization had put the hold buffer ``hold17419`` where the clock
gate ``g_link[0].u_rx.u_buffer.g_word[2].u_gate.u_cell`` of a held net stood, and only the diodes were
legalized around the cell put back. Commit 197757e legalizes the cells that the repair moved or that a
restored cell overlaps as well (116 cells on the second run). That run took 3,411 s and left 4 markers.

The second round's extraction, before its repair::

    report: slow setup wns 0.034 ns tns 0.000 ns
    fast hold wns -0.003 ns tns -0.003 ns
    max slew violations 467
    cell count 66196 area 646711 um2

Setup and hold are thus within what the rounds mend, but 466 pins stay over 1.0 ns at ss (worst 1.39 ns on
the scan enable inputs of ``u_release.writer_notice_crossing[15]`` to ``[23]`` and the diodes beside them):
181 diodes, 93 scan enable inputs, the rest loads of long nets. The route of every net routes the nets that
the first round repaired anew and lengthens others, so the count fell from 877 to 466, not to zero. The
second round sized 23 drivers and buffered 13 on 31 nets and delayed 11 endpoints (314 changed nets); its
route of 840 nets around the held wires (521 of them held nets beside the changed cells) stood at 259 to 267
markers from its 16th to its 20th round (664 s) and at 514 in its first antenna round, where the run was
stopped. Commit a2fe0ae routes every net again in the second round too: that route took 2,721 s and left 8
markers. The third round's extraction, before its repair::

    report: slow setup wns -0.138 ns tns -0.138 ns
    fast hold wns 0.024 ns tns 0.000 ns
    max slew violations 327
    cell count 66807 area 649254 um2

323 pins stand over 1.0 ns at ss, worst 1.52 ns on ``u_release.release_present[0]_reg/D``: 123 diodes and 90
scan enable inputs among them. Each round of repair and route of every net thus takes out about a third of
the pins at 45 to 57 minutes a round, the scan enable inputs hardly fall (98, 93, 90), and each route of
every net moves setup by a tenth of a nanosecond either way. The third round's repair (14 drivers sized, 12
buffered, 9 endpoints delayed) ran; its route, fill, views and sign-off of ``lra_eco`` did not run on this
build.

This build's ``lra`` stages and the ECO's route ran with ``flow/held_route.py`` as of 53b108a; only the
ECO's mend rounds ran with 197757e's, by ``make -o flow-eco-route-revision flow-handoff-eco``, so that the
base was not built again. A build from 197757e runs the base's routes with the new legalization after each
antenna repair; whether they equal this build's was not tried.

Next steps
----------

- The production revision's transition: the route of every net after a repair regenerates long-net slew
  misses (877 pins after the ECO's route, 466 after the first mend round's), and a route of the changed nets
  around the held wires does not converge on this placement. Either a route of only the changed nets that
  converges (about 100 cells), or a base whose long nets, scan enable nets and diode-laden nets meet 1.0 ns
  with margin before its route, so that the ECO has little to change.
- Make the held route keep its best pass rather than its last, and find why a freed held net meets more held
  vias than the markers that freed it cleared.

What was not run
----------------

- The scratch builds' figures come from their stage logs; their databases were not kept.
- The route of only the changed nets was not taken further, and a change of about 100 cells was not routed.
- ``lra_eco`` on this base went no further than its third mend round's repair; its route, fill, views and
  sign-off did not run, so its figures above are the flow's own readings of the extracted routes. Why the
  mend rounds leave the scan enable inputs over the limit was not read.
- The builds of ddcb700 and of 53b108a without its clock-gate rule were stopped or went no further than the
  hand-off views, and neither was timed by sign-off.
- The mend rounds' check is the router's own check on the merged database; the fifth round's result was not
  checked by it again, only by sign-off.
- That the global router tells clock leaf nets apart by the timing libraries is inferred from where the
  groute stage put them; the router's source was not read on that point. That it puts nets into clock gates
  with the nets between buffers is read from the wires of the detailed route in the same way.
- The hold mend's cells are named after their round (``mend_placed_hold_*``), so the project's hold-buffer
  share check, which counted cells named ``hold*``, did not count them (14 cells on this build). It now counts
  ``*mend*_hold_*`` as well: on this build's final database 542 cells, 0.84% of cell area (the run in the
  project folder after 0d7c78e), where the pattern ``*_hold_*`` alone also took in 10 scan registers named
  ``substitute_hold_reg``.
