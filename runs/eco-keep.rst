Sizing drivers on their routed wires
====================================

This pass takes up the production revision's one open row, transition at ss, a sixth time (records "Closing
the production revision on its extracted wires" and "Meeting the production revision's setup by sizing"). It
began from the setup run's build: ``lra``, the ECO, its route, its mend rounds and the setup round have the same
content at this pass's commit and were not run again. The mend repairs ran again once, since their script now
sources the shared sizing procedures, and wrote the same change files, so their routes stood. The pass ran at
the flow of commit 9675059, beside the release run's route at 12 threads, with its sign-off at 3 jobs.

Cause
-----

Every earlier repair that took slew pins out changed cells whose nets were then routed again around the held
wires: a changed long net is routed again whole and takes the shortest way round the macros, and those routes
did not converge at the channel mouths and east of the middle macro row (55 pins left but 10 to 34 markers
after closing rounds 8 to 11; 303 markers after the sizing round). A change that moves no wire needs no route.
A stronger master of the same function needs none where it fits the wires as they are: the cell takes free
sites beside it in its row, and the li1-to-met1 via that joins each of its nets lands on the same pin of the new
master.

Fix
---

``flow/keep.tcl`` (stage ``lra_eco_keep``, ``flow-eco-keep-revision``, after an extraction of the setup round's
database) reads the extracted route and lists the driver of every net over the slew limit. For each driver it
tries the stronger masters of its function, weakest first, at every whole-site shift that keeps the new cell
within the free span of its row (other cells, macro halos and placement blockages bound it), and takes a place
only where

- every li1-to-met1 via cut of the cell's nets inside the old or the new cell lands on the same pin of the new
  master, with 0.08 um of li1 around the cut on both ends of one axis, and no li1 wire of those nets lies there;
- no cut of those nets comes within li1 spacing (0.17 um) of another li1 shape of the new master;
- no via cut or li1 wire of another net near the cell comes within li1 spacing of the new master's li1 shapes
  (the supply rails, the same in every cell, aside).

A change stays only if no slew on the driver's input nets goes over the target that was under it, setup and
hold stay at or above their worst before the stage (or zero), the net's slew falls, and the cell forms no
abutting pair that breaks npc.2. Of the masters that fit, the driver takes the weakest that brings its net
under 0.95 ns, or else the one with the lowest slew. The stage writes the database with the same wires; the
fill stage and the views follow as for the other rounds. The slew and sizing procedures that ``flow/mend.tcl``
used move to ``flow/sizing.tcl``, which both stages source.

Run
---

The stage's own lines (extraction 38 s, stage 103 s):

.. code-block:: text

   keep: 462 slew pins over the limit, 75 drivers
   keep: input17083 sized from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_12, moved +0 sites, 1.139 -> 0.849 ns
   keep: input17136 sized from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_8, moved +0 sites, 1.023 -> 0.904 ns
   keep: input17180 sized from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_8, moved +0 sites, 1.035 -> 0.898 ns
   keep: load_slew142 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.053 -> 0.443 ns
   keep: load_slew82 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.199 -> 0.502 ns
   keep: load_slew84 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.073 -> 0.450 ns
   keep: load_slew85 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.222 -> 0.511 ns
   keep: place15718 sized from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_8, moved +0 sites, 1.073 -> 0.910 ns
   keep: wire121 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.128 -> 0.472 ns
   keep: wire86 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.005 -> 0.423 ns
   keep: wire87 sized from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, moved +0 sites, 1.102 -> 0.463 ns
   keep: 11 drivers sized on their wires; slew pins over the limit 462 -> 393; worst setup 0.130 ns, hold 0.001 ns

Of the other 64 drivers, 58 have no stronger master that passes the tests above and 6 have no stronger master
at all (three ``a222oi_1``, one ``a41oi_4``, one ``buf_16`` and the register
``g_link[2].u_lane.read_data[31]_reg``, whose master the ECO keeps). No master that fitted was refused for
slew, setup, hold or abutment (the log has no refusal line). The stage does not report which of the place
tests refused each of the 58; among them are 17 ``buf_2`` repeaters and the drivers of the four nets over
1.2 ns (``place11875``, ``buf_6``, 1.340 ns; ``place14614``, ``clkbuf_8``, 1.262 ns; ``place11887``, ``buf_6``,
1.221 ns; ``load_slew126``, ``buf_1``, 1.212 ns). The hold figure is the flow's, with its own hold margin in the
revision's flow SDC.

Sign-off
~~~~~~~~

Then ``make flow-handoff-eco ECO_FINAL_FROM=keep`` (fill, GDS, views and abstract; the abstract check passed 6 of
6) and ``signoff run signoff/lra_eco.toml -D flow=build/flow -j 3`` with its own ``--out``, without
``--record``, from a clone outside the project folder. Its rows that count here, and its verdict line:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 443 s
   OPEN  electrical   17 of 19 items passed, 457 s
           fail slew/func/ss_100C_1v60: 393 pins over; worst ANTENNA_2399/DIODE 1.34 ns (at most 1), ANTENNA_2397/DIODE 1.34 ns (at most 1) [open: ...]
           fail slew/shift/ss_100C_1v60: 393 pins over; worst ANTENNA_2399/DIODE 1.34 ns (at most 1), ANTENNA_2397/DIODE 1.34 ns (at most 1) [open: ...]
   PASS  slack        36 of 36 items passed, 461 s
   PASS  antenna      1 of 1 items passed, 550 s
   PASS  lvs          10 of 10 items passed, 1304 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1784 s
   SIGNOFF OPEN lra_eco (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, levels, faults

The project's own checks on the same build (``scripts/own.mk own-checks`` and the two ECO checks with their
self-tests) all passed: four-state simulation of the RTL, the synthesized netlist and ``lra_eco``'s netlist,
scan shift through all ten chains, clock insertion 3.32 ns at ss and 1.18 ns at ff, SRAM input slew 0.485 ns
at worst, hold buffers 0.79% of cell area, and

.. code-block:: text

   OWN_ECO_COUNT PASS: 1139 added, 0 removed, 331 resized, 1470 of 63451 base instances (2.32 %), at most 1903 (3 %)
   OWN_ECO_FROZEN PASS: 0 changes among 11307 frozen instances (clock tree, clock sinks, macros, registers) and 1251 clock nets

=============================  ===============================  ===============================
Class (``lra_eco``)            Setup round                      Keep round
=============================  ===============================  ===============================
Slew pins over 1.0 ns at ss    462 (worst 1.34 ns)              393 (worst 1.34 ns)
Setup at ss / tt / ff          +0.130 / +2.601 / +3.584 ns      +0.130 / +2.601 / +3.584 ns
Hold at ss / tt / ff (60 ps)   +0.156 / +0.043 / +0.032 ns      +0.156 / +0.043 / +0.032 ns
Routing, LVS, DRC, antenna     pass                             pass
ECO changes                    1,466 (2.31%)                    1,470 (2.32%)
Nets routed again              4                                0
=============================  ===============================  ===============================

Result
------

Sizing on the kept wires takes 69 slew pins out and changes nothing else that sign-off reads; the flow now
builds ``lra_eco`` from the keep round (``ECO_FINAL_FROM=keep``, the default). The transition row stays open
with 393 pins: the drivers that would need a stronger master have none that fits their wires, and a master
that does not fit needs its nets routed again, and such routes around the held wires have not converged in
five attempts. What is left to try is the base flow's repair toward 1.0 ns before its route (design review finding
10), so that the production revision starts from nets that its ECO does not lengthen over the limit; that
reruns ``lra`` from its placement (about 5 hours) and was not run.
