Mending the routed database
===========================

This pass mends the resize run's routed database (record "Repeaters sized without wires") on its own extracted
wires, and reads what the route left in the router's own check rather than in its round count. It began from
that run's build: the stages through ``resize`` have the same content at every commit of this pass and were not
run again. The new stages ``mend`` and ``mend_again``, the fill, the views and ``lra``'s sign-off with
``--record`` and own checks ran at commit 29fc4f7, at 12 threads for routing and 8 for the other sessions. The
production revision's repair, route, two mend rounds, fill, views, sign-off with ``--record`` and own checks ran
on that base at commit 2980331, whose base flow is that of 29fc4f7. Trials ran on copies of the resize run's
databases in scratch folders at 3 to 8 threads; a held route at 8 threads gave the same DEF, byte for byte, as
the flow's at 12.

Cause
-----

The resize run left three kinds of fault on ``lra``, each of which the extracted route shows and the stages
before it did not read:

- Slew and capacitance: the resize stage repairs by the placement estimate, which reads 3 pins at 1.575 ns,
  1 capacitance pin and one SRAM input (``g_link[6].u_bank.u_sram/din0[6]``, 0.556 ns against the view's
  0.5 ns) under their limits. On the extracted wires the SRAM input's driver is a ``buf_12`` whose net runs
  from 244, 640 um to the pin at 344, 212 um with 11 diodes on it: the wire, not the driver, sets its slew,
  so resizing cannot reach it.
- Markers: OpenROAD's ``drt::check_drc`` on the resize run's final database, in 27 s, found every marker that
  sign-off's routing check counted (26) at the same places, and 10 more: 5 met3 spacing markers on the clock
  trunk's own nets, which carry a non-default rule that sign-off holds to the LEF's spacing instead, 2 met1
  spacing markers of one net alone (``_01252_``, ``net12282``) that sign-off does not count, and 3 more
  rectangles of shorts that sign-off counts once. 14 of the 26 are between a signal net and a held clock
  wire. Markers on li1 lie inside cells and are left out.
- Antennas: the 22 nets that sign-off read over the ratio are the 22 that ``check_antennas`` reads; each
  already carries diodes from the earlier antenna rounds.

The router's own count in a session with held wires is no measure of the result. It also counts conflicts
with the held nets' special wiring, which are gone once the route is spliced back: the first mend round's
route ended at 53 router markers, and the router check on the database that it wrote found 10.

Fix
---

New stages ``mend`` and ``mend_again`` (``flow/mend.tcl``, ``flow/rc.tcl``), each on the database before it:

1. Extract the route at ss and ff in a session of its own (37 s).
2. Run the router check and list the nets of every marker above li1, clock nets among them. Nets with a
   non-default rule (the clock trunk) keep their wires.
3. Read the extracted parasitics and repair slew and capacitance with a 5% margin, holding the clock nets and
   never picking a register, latch, clock gate or clock buffer as a master; repair once more by the placement
   estimate for the nets that the repair creates, and read the extraction again.
4. Buffer each SRAM input still over its limit with a ``buf_4`` started at the pin.
5. Place the changed cells with every other cell held, list the nets over an antenna ratio, and route the
   changed, marked and antenna nets around the held wires in one pass, with up to three antenna rounds.

The clock nets that a marker names are routed again: their cells, places and sinks stay, which is what the
production revision's frozen check holds of the tree. A second pass of the held route that freed the nets
near the router's own markers (422 nets) was tried on the first round and rejected: the router check found
119 markers on its result against 10 without it.

==========================  ===================================  ===================================
Step                        ``mend``                             ``mend_again``
==========================  ===================================  ===================================
Router check, above li1     36 markers, 35 nets (5 trunk kept)   10 markers, 7 nets (5 trunk kept)
Slew repair                 4 faults: 3 cells resized            none
SRAM inputs buffered        1 (``din0[6]``, 0.56 ns)             none
Antenna nets                22                                   0
Nets routed                 81 (67 listed, 14 near changed       7
                            cells)
Router markers, end         23, then 53 after an antenna round   2, then 3 after an antenna round
                            of 7 nets                            of 1 net
Router check after it       10 (5 trunk, 1 single-net)           6 (5 trunk, 1 single-net)
Antenna nets after it       0                                    0
Stage time                  37 + 105 + 562 s                     37 + 119 + 126 s
==========================  ===================================  ===================================

The resized cells are ``_60619_`` (``and3_1`` to ``and3_2``), ``load_slew21333`` and ``load_slew21384``
(``clkbuf_1`` to ``buf_2``). The SRAM buffer ``mend_sram_buffer_01`` stands at 345.92, 195.84 um, below the pin
face and outside the macro's halo. The 6 markers that the check still finds on the final database are the 5
trunk spacing markers and one met1 spacing marker on ``_01252_`` alone at 823.10, 1,589.91 um; sign-off's
routing check counts none of them.

Sign-off of ``lra``
-------------------

``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` on the final database at commit 29fc4f7, in
1,529 s, with the rows of ``signoff/pending`` for ``lra`` removed before it ran:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 307 s
   PASS  electrical   19 of 19 items passed, 334 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  lvs          10 of 10 items passed, 931 s
   PASS  drc          3 of 3 items passed, 1529 s
   SIGNOFF PASS lra: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable there because that run's folder has no lock beside it. The release bars
were then applied to the same build from the project folder, with the rows of ``signoff/pending`` and the
recorded figures that commit 0778b71 commits (``signoff run signoff/lra.toml -D flow=... -j 4 --release``, in
1,453 s); there the lock is compared and the record check compares the recorded figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 825 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lra: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks, on the same build:

.. code-block:: text

   OWN_CLOCK PASS: func ss, insertion delay up to 3.24 ns (limit 3.5 ns, extracted parasitics), no clock-path slew limit
   OWN_SRAM_SLEW PASS: 570 pins on 10 macros, extracted parasitics, worst 0.456 ns at g_link[3].u_bank.u_sram/addr0[6], 0 over 0.5 ns, 530 beyond the view's 0.04 ns tables
   OWN_HOLD_BUFFERS PASS: hold buffers are 0.68 % of cell area (428 cells, 4284.1 of 632283.9 um2), limit under 8 %
   OWN_SCAN_SHIFT PASS: 10 chains, 9625 flops, every bit compared
   OWN_CHECKS PASS

with the four-state simulation and the floorplan check passing, and each check's self-test failing on its
bad input as it should.

=========================  =====================================  =====================================
Class                      Resize run                             Mend run
=========================  =====================================  =====================================
Setup at ss                +0.090 ns                              +0.090 ns
Hold at ff / tt / ss       +0.042 / +0.098 / +0.233 ns            +0.042 / +0.098 / +0.220 ns
Slew, capacitance at ss    3 pins (1.575 ns), 1 pin (85.97 fF)    0, 0
SRAM input slew at ss      0.556 ns (1 pin over 0.5 ns)           0.456 ns (passes)
Routing markers            26                                     0 (passes)
LVS                        8 shorts                               clean (passes)
DRC                        m1.2 10, m1.1 2                        clean (passes)
Antennas                   22 nets                                0 (passes)
Clock insertion at ss      3.24 ns                                3.24 ns
Cell area                  632,250 um2                            632,284 um2
Power                      239.9 mW                               239.9 mW
Verdict                    SIGNOFF OPEN                           SIGNOFF PASS
=========================  =====================================  =====================================

The production revision
-----------------------

Two trials on the resize run's production database showed why its mend repairs no slew:

- With the slew repair at a 5% margin against its 1.0 ns, the mend resized 274 cells and added 122 buffers;
  at no margin, 65 and 24, whose 258 nets the held route left at 209 markers in the router check, between
  2,600 and 2,760 um in x and 1,090 and 1,220 um in y: the congested region east of the middle macro row.
- Without the slew repair, one round took the router check's markers from 34 to 13 and the antenna nets from
  13 to none.

Its 915 slew pins over 1.0 ns lie on 120 nets. 110 of them are nets that the ECO did not change; on the base's
extracted route the slowest pin of the 88 of them that were looked up (names with brackets were not) read 0.959
ns at the median and 0.502 to 1.279 ns in all, so the route of every signal net after the ECO made most of them
slower. The other 10 are nets that the ECO changed, 4 of them driven by ``buf_1``. The ECO's repair therefore
keeps a 5% margin now (474 cells changed on the resize run's base, against 1,062 at 10%, which with the route's
diodes would pass the 3% bound), and the mend stages take out markers and antenna faults only.

The run of the production revision
-----------------------------------

On the mend run's base, the ECO's repair with 5% margin found 514 slew faults, resized 326 cells and added 143
buffers, then 1 more by the placement estimate, 1 setup buffer and 73 hold buffers: 218 cells added and 326
resized in 107 s. Its route of every signal net around the 1,251 held clock nets took 7,229 s with one
antenna round and left 207 router markers. The router check on its result found 25 markers above li1:

==========================  ===================================  ===================================
Step                        ``lra_eco_mend``                     ``lra_eco_mend_again``
==========================  ===================================  ===================================
Router check, above li1     25 markers, 20 nets (5 trunk kept)   8 markers, 3 nets (5 trunk kept)
Antenna nets                14                                   0
Nets routed                 34                                   3
Router markers, end         14 after an antenna round            0
Router check after it       8                                    6 (5 trunk, 1 single-net)
Stage time                  37 + 64 + 216 s                      36 + 63 + 41 s
==========================  ===================================  ===================================

The marker that the check still finds apart from the trunk's is a met1 spacing marker on ``net12282`` alone
at 3,093.20, 1,432.15 um.

Sign-off of ``lra_eco``
-----------------------

``signoff run signoff/lra_eco.toml -D flow=build/flow -j 10 --record`` at commit 2980331, with the rows of
``signoff/pending`` for routing, LVS, antenna and DRC removed and the transition row brought to this run, in
1,408 s:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 190 s
   OPEN  electrical   17 of 19 items passed, 207 s
   FAIL  slack        35 of 36 items passed, 210 s
           fail setup/func/ss_100C_1v60: -0.016629 ns (at least 0), u_config.active_gap[1]_reg/Q to u_release.u_snapshot_gate.u_cell/GATE; 1 of 19892 endpoints miss, by 0.01663 ns in all
   PASS  frozen       5 of 5 items passed, 235 s
   PASS  routing      6 of 6 items passed, 394 s
   PASS  lvs          10 of 10 items passed, 792 s
   PASS  drc          3 of 3 items passed, 1408 s
   SIGNOFF FAIL lra_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The setup miss is the clock gate's enable that the plan names as the setup risk: the gate's clock arrives
1.10 ns after the edge, the launching register's 2.62 ns, and the path runs through 16 cells, 5 of them
buffers. The ECO's setup repair read it met on the base's extracted wires, and the route of every signal net
lengthened it. Once the miss stood in ``signoff/pending`` (row ``lra_eco:slack``), the sign-off ran again with
``--record`` (``-j 8``, its own ``--out``) on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1429 s
   SIGNOFF OPEN lra_eco (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

The project's own checks on ``lra_eco``:

.. code-block:: text

   OWN_CLOCK PASS: func ss, insertion delay up to 3.32 ns (limit 3.5 ns, extracted parasitics), no clock-path slew limit
   OWN_SRAM_SLEW PASS: 570 pins on 10 macros, extracted parasitics, worst 0.485 ns at g_link[6].u_bank.u_sram/csb1, 0 over 0.5 ns, 530 beyond the view's 0.04 ns tables
   OWN_HOLD_BUFFERS PASS: hold buffers are 0.79 % of cell area (501 cells, 5014.8 of 637858.0 um2), limit under 8 %
   OWN_CHECKS PASS
   OWN_ECO_COUNT PASS: 1139 added, 0 removed, 326 resized, 1465 of 63451 base instances (2.31 %), at most 1903 (3 %)
   OWN_ECO_FROZEN PASS: 0 changes among 11307 frozen instances (clock tree, clock sinks, macros, registers) and 1251 clock nets

with scan shift and the four-state simulation passing and each self-test failing on its bad input. Of the
1,139 added instances, 921 are diodes of the route's and the mend rounds' antenna repair; the sign-off's
frozen check counts 218 added, 326 resized and 127 moved cells (0.85%).

=========================  =====================================  =====================================
Class (``lra_eco``)        Resize run                             Mend run
=========================  =====================================  =====================================
Setup at ss / tt / ff      +0.069 / +2.607 / +3.588 ns            -0.017 / +2.601 / +3.584 ns
Hold at ss / tt / ff       +0.210 / +0.073 / +0.039 ns            +0.156 / +0.043 / +0.032 ns
Slew pins over 1.0 ns, ss  915 (worst 1.274 ns)                   462 (worst 1.34 ns)
Routing markers            22                                     0 (passes)
LVS                        6 shorts                               clean (passes)
DRC                        m1.2 6                                 clean (passes)
Antennas                   13 nets                                0 (passes)
ECO changes (own count)    1,111 of 63,441 (1.75%)                1,465 of 63,451 (2.31%)
Clock insertion at ss      3.29 ns                                3.32 ns
Power                      240.1 mW                               240.3 mW
=========================  =====================================  =====================================

