The flow from an empty build folder
===================================

Every figure of ``lra`` so far came from builds that continued earlier runs' stages (records "Release run",
"Repeaters sized without wires" and "Mending the routed database"). This run builds ``lra`` from a clean clone
with an empty build folder, as the release run must, to show that the committed files rebuild it and to
measure the flow's time from empty. It is the first part of the release run: ``lra``'s stages, hand-off views,
sign-off with ``--record`` and own checks. ``lra_eco``'s stages (its ECO and the route of every signal net,
2 hours, then its mend and setup rounds) and its sign-off were not run in it.

Run
---

``git clone`` of main at commit e191b1b into a folder outside the project, ``build`` made a link to an empty
folder, then ``make flow-handoff``. While it ran, the clone was brought to commit d7b206a, whose stages of ``lra``
have the same commands and inputs as e191b1b's (the stages that had not run yet read d7b206a's files). Then, at
d7b206a, ``signoff run signoff/lra.toml -D flow=build/flow -j 6 --record`` with its own ``--out`` and the
project's own checks on ``lra`` (``scripts/own.mk own-checks``), as ``make signoff`` runs them for ``lra``.
Routing ran at 12 threads and the other sessions at 8, with other work on the machine for the first hours.

Stage times (s), from the stage logs:

====================================  ======
Stage                                 Time
====================================  ======
Synthesis                             29
Floorplan, pins, taps, grid           14
Placement, repair, detailed           536
Scan chains, clock tree               94
Global route                          415
Detailed route                        4,334
Extraction                            39
Post-route repair                     85
Its route of every signal net         10,097
Resize, its route                     471
Two mend rounds (extract, repair,     969
route)
Fill, GDS, picture, timing, views     273
Total                                 17,356
====================================  ======

That is 4 h 49 min from empty to ``lra``'s hand-off views.

Result
------

The stages wrote the same files as the earlier builds: the input stamps of synthesis through the extraction,
and of the post-route repair's route through the final stage, equal the earlier build's, and the final
database, DEF and netlist are the same byte for byte. The post-route repair route's own check counted 269
markers, as in the release run. Two kinds of file differ only in their time stamps: the parasitics (the
``*DATE`` line of the SPEF) and the stream (the dates in the GDS library and structure headers; the records
are otherwise the same). Because the stamps hash the parasitics files, every stage after an extraction runs
again whenever the extraction does, even when the parasitics are the same; here that made the post-route
repair's stamp differ, though its output was the same.

Sign-off
~~~~~~~~

The sign-off's rows all passed; its verdict line and figures:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 796 s
   PASS  drc          3 of 3 items passed, 1539 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lra: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup at ss, tt and ff +0.090, +2.550 and +3.555 ns, hold +0.220, +0.098 and +0.042 ns, power 239.86 mW,
cell area 632,284 um2: the mend run's figures, and the recorded figures in ``runs/signoff.csv`` did not change.
The lock check compares nothing from a clone outside the project folder (N/A), as in the mend run. The
project's own checks on ``lra`` all passed (``OWN_CHECKS PASS``): four-state simulation of the RTL, the
synthesized and the final netlist; scan shift through all ten chains (9,625 flops); clock insertion up to
3.24 ns at ss and 1.17 ns at ff; SRAM input slew 0.456 ns at worst; hold buffers 0.68% of cell area; the
floorplan; each with its self-test.

What is left of the release run is ``lra_eco`` from the same empty start (its ECO, the route of every signal
net of about 2 hours, its mend and setup rounds, fill, views) and its sign-off, and ``make signoff`` as one
command over both revisions.
