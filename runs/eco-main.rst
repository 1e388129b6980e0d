Production revision on main
===========================

``lra_eco`` was built on main's ``lra`` of record "Port registers on the trunk" (SIGNOFF PASS at 88530af),
whose RTL carries the mended bank assertion and whose ``shift`` mode times ``scan_en``. The run began at
commit d5b98e5, whose stages for it are those of 88530af.

Run
---

``make flow-handoff-eco REV_AFTER_lra=`` in the project folder, in the build folder of that record, so that
the base's stages were not checked again. Routing ran at 12 threads and the other sessions at 8.

==========================================  ==========  ==========  ==========  ==============  ==========
Stage                                       Time (s)    Setup at    Hold at ff  Slew pins over  Markers
                                                        ss (ns)     (ns)        1.0 ns at ss
==========================================  ==========  ==========  ==========  ==============  ==========
ECO (``eco/lra_eco.tcl``)                   118
route of every net                          2,561       +0.280      +0.045      788             7
mend round 1, route of every net            3,333       +0.112      +0.047      533             9
mend round 2, route of every net            2,857       +0.188      +0.048      350             10
mend round 3, changed and marked nets       1,795       +0.137      +0.050      93              569 (76)
mend round 4, changed and marked nets       783         +0.139      +0.050      76              406 (78)
mend round 5, changed and marked nets       777         +0.005      +0.050      53              339 (63)
setup round, 48 nets                        491         +0.197      +0.050      53              358
keep round, no route                        55          +0.200      +0.052      46
==========================================  ==========  ==========  ==========  ==============  ==========

The keep round's figures are its own reading after its sizing. Each other row's timing and slew figures are
the next round's reading of that route's extraction before its repair, with the production revision's 60 ps of
hold uncertainty. The markers are the held route's own count after its antenna rounds, which also counts its
conflicts with the held wiring, and in brackets the next round's check of the merged database above li1. The
ECO added 108 cells and resized 191 against the base's 122,596 instances, and changed 669 nets; it held 1,334
clock nets.

Transition
----------

The worst slew pin stood at 1.78, 2.71 and 1.69 ns after the three routes of every net, and at 1.35, 1.31 and
1.32 ns after the third, fourth and fifth rounds. Thirteen of the pins over 1.0 ns in every reading are the
clock trunk's: the root's output and the twelve spine inputs, at 1.13 to 1.21 ns. The base's post-route repair
sized the root to ``inv_12`` for the rising edge (record "Clock edges at the trunk"), and the production ECO
holds the clock tree as the base left it, so no round of the ECO can mend them. A base whose root net stays
under 1.0 ns is needed first.

Routing
-------

The third and later rounds route only their changed and marked nets around the held wires. The third round's
197 nets, with 301 held nets near the changed cells freed, ended at 569 markers with 116 held nets among their
sources, and the merged database at 76 markers above li1 on 66 nets; the fourth round's 168 nets left 78 on 52
nets, and the fifth round's 121 nets 63 on 44 nets. As on the earlier attempts (record "Routing every net
after the repair"), a route of changed nets around the held wires does not converge on this placement, so this
revision would not pass sign-off's routing check either.

Keep round and the clock tree
-----------------------------

The keep round sized three drivers of the 53 slew pins where a stronger master fits the routed wires, and one
of them was ``clk_trunk_root``, from ``inv_12`` to ``inv_16`` (1.218 to 1.017 ns at its loads). The rounds
hold the clock tree by its masters: ``size_candidates`` in ``flow/sizing.tcl`` offers no master to a cell
whose master is a clock buffer, inverter, gate or register, and ``freeze_masters`` marks those ``dont_use``.
The base's trunk root is an ``inv_12``, which the base's post-route repair chose, so it was offered the
stronger inverters. The production revision must keep the base's clock tree, so this database breaks that
rule.


Project's own checks
--------------------

``make -f scripts/own.mk own-checks`` on this database and the views' parasitics, then ``own-eco-count`` and
``own-eco-frozen`` of ``scripts/own_eco.mk``, in an own build folder:

==========================================  =========  ============================================================
Check                                       Verdict    Figures
==========================================  =========  ============================================================
four-state simulation                       pass       RTL, synthesis netlist and this netlist
scan shift                                  pass       10 chains, 9,625 flops
clock insertion at ss                       fail       rising edge 3.47 ns, falling edge 3.56 ns; 1.38 ns at ff
SRAM input slew at ss                       pass       0.466 ns at worst
hold buffers                                pass       1.09% of cell area (718 cells)
ECO change count                            fail       3,135 added (2,851 of them diodes), 437 resized: 5.55%
                                                       of the base's 64,378 instances against 3%
clock tree, macros and registers unmoved    fail       150 changes among 11,426 instances
==========================================  =========  ============================================================

The falling edge came 0.18 ns earlier than on the base because of the keep round's larger root. The moved
instances include the trunk root, clock loads moved by two sites and framer output registers moved by up to
two rows. The diodes are those of the antenna repairs of the ECO's routes.
Sign-off in part
----------------

The whole sign-off takes about 45 minutes, most of it DRC, and did not fit the session. ``signoff run
signoff/lra_eco.toml -D flow=build/flow -j 12 --only electrical,routing,slack,clocks,antenna`` with its own
``--out`` (no sign-off by the command's rule) gave::

    SIGNOFF FAIL lra_eco (not signed off): 3 passed; failed: routing; open: electrical; not run: ...

Setup +0.200, +4.501 and +4.985 ns at ss, tt and ff, and hold +0.268, +0.104 and +0.052 ns at 60 ps of
uncertainty, passed; clocks and antennas passed. Transition is open under its pending row with 46 pins over
1.0 ns at ss in each mode (worst 1.325 ns at ``u_release.writer_notice_crossing[20]_reg/SCE``). Routing failed
on 78 items, 76 of them between x 2,400 and 2,810 um and y 970 and 1,400 um, east of the middle macro row, and
2 near (1,210, 1,520) um: 60 met1 and 1 met2 spacing items
and 17 shorts on met1 and met2, one of them against VPWR. Lock, DRC, LVS, IR, power, the frozen check and the
other checks were not run on this revision.

.. image:: eco_main_routed.png

The picture is this revision's filled database, drawn by the flow's picture scripts
(``IMAGE_DB=eco/lra_eco IMAGE_NAME=eco_routed openroad -no_init -exit flow/image.tcl``, then
``flow/image.py``; taps, diodes and fill left out), in the colours of the README's picture. The routing items
lie in the box east of the middle row's third macro, between the lanes (blue) and the framer (green).
