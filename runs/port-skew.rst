Port registers on the trunk
===========================

Main's build of record "Timing scan_en in shift" failed the sign-off's port-register skew at ss (0.703 ns
against 0.5 ns on the build with the orientation fix, 81 of 684 port registers over) and its routing check on
8 metal-spacing items along bank 3's east edge. Both causes were found on that build's databases, and the
flow was changed at 01d698b, 8ad49af and 88530af; this record is the build that followed.

Causes
------

The port registers' clock arrivals were read at ss on three databases of that build, each with its own
parasitics (placement estimate, the flow's extraction of the detailed route, sign-off's extraction of the
final database):

======================  =========  ===========  =================================
Database                Mean (ns)  Latest (ns)  Port registers from the mean (ns)
======================  =========  ===========  =================================
clock tree, estimate    2.961      3.542        -0.440 to +0.385
detailed route          3.690      4.897        -0.583 to +0.775
final, sign-off's RC    2.830      3.359        -0.703 to +0.505
======================  =========  ===========  =================================

The detailed route was 0.73 ns slower on the mean than the estimate, and the final database faster again. On
the detailed route the trunk's nets ran on the lowest metals: the root's net 960 um on met2 and 9 um on met1,
and a spine inverter's net 878 um on met1 and 549 um on met2, although the trunk has a rule on met3 and met4
and the clock nets are given met3 to met4. The extraction put 1,278 ohm into one segment of the root's net,
and the root's stage took 0.85 ns of wire delay before the spine inverters. The guides of the global route
stage's database showed the same (1,050 um of met2 on the root's net). A global route of the clock tree's
database alone gave that net 1,530 um of met4 and no long guide below met3; the incremental route after the
stage's repair, whose detailed placement moves the tree's cells, gave it 1,066 um of met2 again. With the
tree's cells locked in that placement the trunk kept its guides, but the antenna repair, with jumpers or with
diodes alone, then moved three trunk nets and several tap nets onto met1 and met2 (110 to 131 um runs).

The post-route repair sized the trunk on those wires for the lowest latest arrival, and the route of the
resized cells' nets that follows it, whose global router takes the clock to met3 and met4, replaced them, so
the final database's arrivals were not those that the sizing had read: the three taps of one spine inverter
that it had sped up stood 0.60 to 0.70 ns early, and the framer's output registers 0.50 ns late.

The routing items lay where the detailed router had put vias of ``net12898`` on met1 and met2 inside the ring
between the macro's outline and its met1 and met2 obstruction, which stops 0.62 um inside the outline. The
router kept them at the minimum spacing of 0.14 um from the obstruction, and sign-off's routing check reads
the obstruction as wide metal, which asks 0.28 um.

Changes
-------

- Global route stage (01d698b): the clock tree's buffers, inverters, gates and diodes are locked around the
  incremental route's detailed placement; the guides of the 45 trunk and tap nets are saved before the antenna
  repair and put back on each net that it moved below met3, and the diodes that it put on such a net are
  removed, so that the repair on the detailed route protects them; a check stops the stage if a trunk or tap
  net still has more than 150 um of guides on li1, met1 or met2 in runs over three routing tiles.
- Global route stage (01d698b): an obstruction on met1 and on met2 over each macro, 0.3 um beyond its outline.
  The macros' pins are on met3 and met4.
- Post-route repair (01d698b): the trunk sizing reads the 684 port registers' distance from the mean as well
  as the latest arrival. Each of the root, the 12 spine inverters, the 18 buffers at the heads of branches
  with port registers and the spine again takes the master that brings the port registers within 0.4 ns of the
  mean, or nearest to it, and then the lowest latest arrival, with the latest within 3.4 ns or no later than
  before and the spread grown by at most 0.1 ns.
- Post-route repair (01d698b): the antenna diodes are numbered without gaps before its antenna repair. Once
  the global route stage had removed 7 diodes, the repair named a new diode after one that still stood and
  crashed (signal 11 in ``setDiodeLoc``); numbered from ``ANTENNA_1``, the same database repaired with 405
  diodes.
- Post-route repair (8ad49af): the sizing loop's list of masters had taken the name of the repair's record of
  every cell's master, so the legalization after the repair stopped on it; it has a name of its own.

The layer check was run on the new global route's database and passed (45 nets), and on a copy with a 400 um
met2 guide added to the root's net, where it failed (the stage's procedures read by a script outside the
project)::

    groute: clk_trunk_root_out has 400 um of guides on li1, met1 and met2
    Error: check_layers2.tcl, 46 groute: 1 nets of the clock trunk and taps run on li1, met1 or met2

The check as first written, which stopped on any single guide below met3 longer than three tiles, failed on
the old global route's database with 58 guides; it also stopped on 2 guides of 55 and 62 um of one tap net on
met1 after the first global route, so the bound became the net's total.

Run
---

``make flow-handoff`` in the project folder with the build folder of record "Timing scan_en in shift", from
the global route stage on (the clock tree's stage was unchanged). Routing ran at 12 threads and the other
sessions at 8.

=====================================  ======
Stage                                  Time (s)
=====================================  ======
Global route                           543
Detailed route                         1,940
Extraction                             57
Post-route repair                      911
Its route of every net                 2,442
Mend rounds 1 to 7                     2,837
Fill, GDS, picture, views, timing      345
Total                                  9,075
=====================================  ======

Two runs of the post-route repair stopped before that and are not counted: the first crashed in its antenna
repair (the diode numbering), the second after its sizing (the name of the list of masters). The eighth mend
round's repair ran (148 s) and found nothing to change; its route stopped (``[ERROR DRT-0626] Guide loading
failed``), since it had no net to route, so the flow now fills the seventh round's database (this commit's
``FINAL_FROM``). ``make flow-handoff`` was started again for the fill and the views.

The trunk on the detailed route and after the repair
----------------------------------------------------

The clock arrivals at ss, read the same way as above:

===========================================  =========  ===========  =================================
Database                                     Mean (ns)  Latest (ns)  Port registers from the mean (ns)
===========================================  =========  ===========  =================================
detailed route, the flow's extraction        2.893      3.489        -0.501 to +0.505
post-route repair's route, first mend round  2.686      3.288        -0.375 to +0.430
===========================================  =========  ===========  =================================

At the fast corner the port registers stood -0.110 to +0.165 ns from the mean of 1.022 ns on the post-route
repair's route. The sizing on the detailed route's wires took the root to ``inv_12`` and eight of the 12 spine
inverters to ``inv_12``, ``inv_16`` or ``bufinv_16``, left the 18 branch heads as ``clkbuf_16``, and read the
port registers within 0.358 ns of the mean at a latest arrival of 3.085 ns. After the route of the resized
cells' nets they stood within 0.430 ns, the latest register at 3.288 ns; the latest port registers are the
framer's output registers behind its output gate, and the earliest the lanes' registers of link 8.

Mend rounds
-----------

Each row is the flow's reading of a round's extracted route before its repair (setup at ss, hold at ff, slew
pins over 1.5 ns at ss) and the held route's marker count after that round's route.

==============================  ==========  =========  ===========  =======
Route                           Setup (ns)  Hold (ns)  Slew pins    Markers
==============================  ==========  =========  ===========  =======
post-route repair               -0.117      +0.018     11           19
mend round 1                    +0.087      +0.051     10           88
mend rounds 2 to 4              +0.087      +0.051     10           19, 14, 8
mend round 5                    +0.087      +0.051     10           3
mend round 6                    +0.087      +0.051     0            5
mend round 7                    +0.087      +0.051     0            1
==============================  ==========  =========  ===========  =======

The seventh round's marker is a met1 spacing between ``net10119`` and ``net10120`` at (877.84, 1374.59) um, by
bank 3's north-east corner. No marker of any round lay against a macro. The eighth round's check of the merged
database read 6 markers above li1, all on the trunk's nets on met3 (``clk_trunk_south_west_0_out`` and
``clk_trunk_north_west_0_out``), which are held and not routed by the round.

The flow's timing of the final database on the views' parasitics read setup +0.087 ns at ss, hold +0.209,
+0.064 and +0.051 ns at ss, tt and ff in ``func``, and no slew or capacitance pin over its limit; ``shift``
read +22.515 ns of setup at ss and +0.051 ns of hold at ff. The abstract check passed 6 of 6.

.. image:: trunk_routed.png

The picture is the final database of this build, drawn by the flow's picture stage (taps, diodes and fill left
out), in the colours of the README's picture.

Sign-off
--------

``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` with its own ``--out``, in the project
folder at 8ad49af with this build's final database:

    SIGNOFF FAIL lra (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The one failure was the pending row of the port-register skew: ``nothing fails under the pending row
lra:clocks:port_skew/*: remove the row``. The row was removed (commit 88530af) and the same command run again
with another ``--out``:

    SIGNOFF PASS lra: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. Setup +0.087 ns at ss, +4.600 ns at tt, +4.956 ns at ff; hold +0.209,
+0.064 and +0.051 ns; 50,189 timed endpoints; power on the workload 234.8 mW; static IR drop 0.585% on VGND
and 0.573% on VPWR. The port registers in ``func`` lie within 0.435 ns of the mean at ss
(``u_framer.out_data[299]_reg`` at 3.115 ns, mean 2.68 ns), 0.262 ns at tt and 0.166 ns at ff, none over;
clock-pin slew at tt is 129 ps at worst. Routing passed 6 of 6, DRC 3 of 3 (2,385 s), LVS 10 of 10, antennas,
grid and IR too.

The project's own checks (``make -f scripts/own.mk own-checks`` on this build's views, own build folder)
passed scan shift through all ten chains, the four-state simulation, SRAM input slew (worst 0.467 ns at
``din0[8]`` of bank 7) and the hold-buffer share (1.05%, 675 cells) with its self-tests, and failed the clock
insertion::

    own_clock: func ss: clock clk rise edge, insertion delay 1.92 to 3.46 ns, worst at g_link[2].u_lane.lane_data[31]_reg/CLK, within 3.5 ns
    own_clock: func ss: clock clk fall edge, insertion delay 2.21 to 3.74 ns, worst at g_link[0].u_lane.read_link_enabled_reg/CLK, over 3.5 ns

Every register samples on the rising edge, which arrives within the specification's 3.5 ns. The check also
judges the falling edge, and that arrives 0.28 ns later: the trunk sizing reads the active edge alone and
chose ``inv_12``, ``inv_16`` and ``bufinv_16`` for the root and eight spine inverters, whose falling output is
slower than that of ``clkinv_16``. The check's verdict stands as a miss. Reading both edges in the sizing, or
keeping it to ``clkinv`` masters, needs another run from the post-route repair (about 1 h 40 min of stages)
and was not tried.

Not run
-------

``lra_eco`` was not built on this base. No ``make signoff`` ran as one command, and the release bars were not
applied.
