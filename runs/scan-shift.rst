Timing scan_en in shift
=======================

Two faults were mended together. The bank assertion in ``lra_slice_bank`` stopped legal traffic at a regular
orbit boundary, and neither sign-off mode timed ``scan_en``: ``func`` held it at 0 and ``shift`` at 1, so the
path from its pin through its buffers to the scan enables of the 9,625 scan flops and the test enables of the
112 clock gates was timed only by the flow's own SDC. The assertion now checks the bank's rule wherever a release
reads, and ``read_old_orbit``, which served only the assertion, is gone (commit ad9e55e). ``shift`` leaves
``scan_en`` free against its 20 ns input budget (commit 95825f5).

The RTL's logic is unchanged. An equivalence run of Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``)
between the RTL before and after, with the assertions removed as synthesis removes them, proved 29,955 of 29,955
equivalence cells, and the same script failed with 36 unproven cells on a copy that steps the bank read address
by two. Synthesis still maps the smaller design differently (42,877 cells against 42,905), so the layout was
built again, from an empty build folder, since the machine had been replaced.

Run
---

``make flow-handoff`` in the project folder with ``build`` a link to an empty folder, started at 28c33c6 with the
RTL of ad9e55e in the working tree. The stages that ran later read the files of 95825f5 and db71418, whose
stage inputs are the same up to the sixth mend round. At db71418 synthesis ran again, because ``design.json``
had changed, and wrote the same netlist, so every later stage stayed up to date. Routing ran at 12 threads and
the other sessions at 8.

=====================================  ======
Stage                                  Time (s)
=====================================  ======
Synthesis                              29
Floorplan, pins, grid, taps            18
Placement, repair, detailed placement  560
Scan chains, clock tree                93
Global route                           393
Detailed route                         1,420
Extraction                             53
Post-route repair                      418
Its route of every net                 2,356
Mend rounds 1 to 6                     2,750
Mend rounds 7 and 8                    519
Fill, GDS, picture, views, timing      434
Total                                  9,043
=====================================  ======

That is 2 h 31 min from empty to ``lra``'s hand-off views.

Mend rounds
-----------

Each row is the flow's reading of a round's extracted route before its repair (setup at ss, hold at ff, slew
pins over 1.5 ns at ss) and the held route's marker count after that round's route.

==============================  ==========  =========  ===========  =======
Route                           Setup (ns)  Hold (ns)  Slew pins    Markers
==============================  ==========  =========  ===========  =======
detailed route                  -0.063      -0.270     134          0
post-route repair               +0.209      -0.127     71           26
mend round 1                    +0.225      +0.032     7            93
mend round 2                    +0.224      +0.057     7            25
mend rounds 3 to 5              +0.224      +0.057     7            6, 2, 2
mend round 6                    +0.223      +0.054     0            25
mend round 7                    +0.223      +0.054     0            5
mend round 8                    not read    not read   not read     0
==============================  ==========  =========  ===========  =======

The sixth round sized one driver and buffered three nets, one of them the scan enable leaf net
``scan_en_leaf_177`` at 1.654 ns. Its route of those nets and the 21 held nets beside them left 25 markers in
five places, so two more rounds of the same kind were added (commit db71418). The seventh left 5, four of them
where three long nets pass the east edge of bank 3's macro. A second pass of the seventh, which also freed the
held nets within 3 um of those markers, stood at 22 and was not kept. The eighth round's route of the 5 marked
nets left none.

The flow's timing of the final database on the views' parasitics read setup +0.224 ns at ss, hold +0.149,
+0.082 and +0.054 ns at ss, tt and ff in ``func``, and no slew or capacitance pin over its limit. In ``shift``
the ``scan_en`` paths read +22.054 ns of setup at ss and +0.438 ns of hold at ff.

Sign-off
--------

``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` in the project folder at db71418:

    SIGNOFF FAIL lra (not signed off): 23 passed; failed: grid, routing, ir, drc, lvs, clocks; not applicable: frozen, rebuilt, levels, faults, record

Its figures were not kept in ``runs/signoff.csv``. Setup +0.224 ns at ss and hold +0.054 ns at ff passed, with
the ``scan_en`` paths timed in ``shift`` (50,189 timed endpoints against 40,452 at 99d60a8), and so did
``sdc``, ``constrained`` and ``exceptions``. Power on the workload was 235.0 mW. The failures:

- ``grid``, ``routing``, ``ir``, ``lvs`` and ``drc`` all come from one clock gate,
  ``u_framer.u_output_gate.u_cell``, which stood R0 on an MX row, so its rails were cut off and met the row's
  opposite rails (``VGND to VPWR on met1 at 2963.780 1311.040 um``). It stood MX after the global route and R0
  after the post-route repair's route. That route's antenna repair had moved it to another row, which flips a
  cell, and the held route put back its place but not its orientation. The held route now puts back both, and
  stops if either differs (commit 6159b3f).
- ``clocks``: ``port_skew/func/ss_100C_1v60/clk: 0.70459 ns (at most 0.5), g_link[3].u_rx.word_in[20]_reg/CLK
  at 2.126, mean 2.83; 55 of 684 port registers over``.

The project's own checks failed on the clock insertion, ``OWN_CLOCK FAIL: func ss, insertion delay up to 3.53 ns
(limit 3.5 ns, extracted parasitics)``, at ``u_monitor.desync_count[99]_reg``. Scan shift through all ten
chains, the four-state simulation, SRAM input slew (worst 0.485 ns at ``din0[5]`` of bank 6) and the hold-buffer
share (1.64%, 1,053 cells) passed.

The port registers and the tree
-------------------------------

A reading of the 684 port registers' clock arrival at ss on the detailed route, before the post-route repair,
put them from 0.583 ns before to 0.775 ns after the mean of 3.690 ns: the link input registers of the west
edge early, the output registers of the east edge late. The post-route repair sizes the trunk's 13 inverters
for the lowest latest arrival (3.858 ns on those wires), which left them within 0.599 ns of the mean. Sizing the
trunk for the port registers instead brought them to 0.403 ns, but at a latest arrival of 4.39 ns, and within
0.1 ns of the lowest latest arrival to 0.583 ns. The spread between the port registers is therefore in the
tree's leaves, not its trunk, and sizing the trunk cannot meet both the port skew and the insertion limit.
On the detailed route the latest port registers, 0.73 to 0.78 ns after the mean, are about 100 output
registers in clusters 140, 147 and 148, whose cluster roots all hang on one trunk tap,
``clk_trunk_tap_23`` (a ``clkbuf_16`` with 9 cluster roots). The earliest, 0.583 ns before the mean, is one
link input register behind a clock gate. That is open, and so is the insertion of 3.53 ns.

The build with the orientation fix
----------------------------------

At 6159b3f the same folder ran again from the post-route repair's route (3,401 s, with other work on the
machine). The clock gate stayed MX, and the route again left 26 markers. The mend rounds took another course:

==============================  ==========  =========  ===========  =======
Route                           Setup (ns)  Hold (ns)  Slew pins    Markers
==============================  ==========  =========  ===========  =======
post-route repair               +0.208      -0.128     71           26
mend round 1                    +0.223      +0.031     7            94
mend round 2                    +0.223      +0.058     7            42
mend rounds 3 to 5              +0.222      +0.058     7            17, 15, 15
mend round 6                    +0.222      +0.058     7            54
mend round 7                    +0.219      +0.055     0            17
mend round 8                    +0.220      +0.055     0            11
==============================  ==========  =========  ===========  =======

All 11 markers after the eighth round are metal spacing between a routed wire and bank 3's macro on its east
edge (x = 876.3 um), 9 of them on one net (``net12898``) that runs along that edge on met1 and met2, the rest on
the sixth round's new buffer net. The first build's last markers stood at the same edge, and the fifth round's
15 markers here were all on one net along it. The routes around held wires do not clear it, so the final
database of this build is not clean, and the next change belongs in the floorplan or the route's blockages at
the macro edges, not in more rounds. The sign-off's grid check, run with ``--only grid`` on the sixth round's
database, passed 7 of 7.

``signoff run signoff/lra.toml -D flow=build/flow -j 6`` with its own ``--out``, in the project folder at
3afce2b, whose stages are those of 6159b3f, without ``--record``: grid, IR, LVS (10 of 10), antennas,
electrical, slack, corners, constraints, bench, coverage, mutants and the gate-level runs passed. Routing
failed on 8 metal-spacing items (4 on met1 and 4 on met2), all against bank 3's macro at x = 875.8 um, and
clocks stood open on its pending row (``0.70254 ns (at most 0.5)``, 81 of 684 port registers over). DRC had not finished after 38 minutes and the run was stopped, so it has no verdict; the project's own
checks were not run on this build.

Not run
-------

``lra_eco`` was not built on this base: its ECO repair ran once and its route was stopped, because the base
changed. No ``make signoff`` ran as one command, and the release bars were not applied.
