# Giessen-LRA link reassembler

`lra` is the time-multiplexed link reassembler of a layer-2 trigger concentrator ASIC. It takes event slices
from ten links, keeps each slice in a slot of its link's 512x32 SRAM, and releases one complete event every
eight cycles (10.02 million events a second) to the trigger-algorithm neighbor. It runs on one clock at
80.16 MHz and is implemented flat in sky130hd with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

## Status

The engineering revision `lra` is **signed off**: SIGNOFF PASS in the mend run at commit 29fc4f7, whose flow
of `lra` is that of this commit. That run was not made from a clean checkout: its build continued the resize run's
(record "Repeaters sized without wires"), whose stages through the post-route repair and its route have the
same content at every later commit and were not run again (started empty at commit 26c1f46 through the
detailed route and its extraction, the repair and its route at 765e792, the stage `resize` at 56df1de). The
two new mend stages, the fill, the views, the sign-off with `--record` and the project's own checks ran at
29fc4f7 (record "Mending the routed database" in `runs/`). A build of `lra` from an empty build folder at
d7b206a wrote the same database byte for byte and signed off again with the same figures (record "The flow
from an empty build folder"). The production revision `lra_eco` is **not signed
off**: it misses only its 1.0 ns transition limit. Its ECO, route and mend rounds ran on that base at commit
2980331, and its setup round, fill, views, sign-off with `--record` and own checks at commit 6f0bef0 (the setup
run, record "Meeting the production revision's setup by sizing"), whose flow is that of this commit. The RTL
is frozen at commit 1ccf84e. The block ships in two revisions from one routed database: `lra` at the base
limits, and `lra_eco`, which a script (`eco/lra_eco.tcl`, with the mend stages after its route) makes from
`lra`'s final database with 60 ps of hold uncertainty and a 1.0 ns transition limit. Closing rounds after the ECO's mend rounds (record "Closing the production revision
on its extracted wires", commits 7ae024c to 90c86ce) took the slew pins out everywhere but in the congested
region east of the middle macro row, but their routes around the held wires left 10 to 34 markers of the router
check, shorts among them, after each of rounds 8 to 11, and a round that sized the slew pins' drivers in place
left 303. The flow builds `lra_eco` from the setup round (`ECO_FINAL_FROM=setup`, the default), which sized one
repeater on the one setup path that the mend run missed and routed 4 nets again; every `lra_eco` figure below
is the setup run's. Runs table in `runs/runs.rst`.

The verdicts, `lra` from the mend run and `lra_eco` from the setup run:

    SIGNOFF PASS lra: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN lra_eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The project's own checks on `lra` all passed in the mend run: scan shift through all ten chains, the
four-state simulation, clock insertion (3.24 ns at ss), hold-buffer share, SRAM input slew (0.456 ns at
worst) and floorplan, each with its self-test. The own checks on `lra_eco` all passed too in the setup run,
with the ECO's change count (2.31% of the base's instances; 921 of the 1,466 changes are the diodes of its
route's and mend rounds' antenna repair) and its unmoved clock tree, macros and registers. The release bars,
applied to the mend run's build from the project folder with the lock compared (`signoff run signoff/lra.toml
--release`):

    SIGNOFF PASS lra: 30 passed; not applicable: frozen, rebuilt, levels, faults

![Routed layout](runs/lra_routed.png)

The picture shows the cells of the mend run's final `lra` database (taps, diodes and fill left out):
receivers in red, writers in light red, lanes and position map in blue, framer and monitor in green,
scoreboard in purple, release in orange, other logic and the clock tree in grey, SRAM macros in light grey.

| Target | Specification | `lra` | `lra_eco` |
|---|---|---|---|
| Events | one every 8 cycles | 8.000 cycles an event | 8.000 cycles an event |
| Release to first beat | at most 6 cycles | 5 cycles | 5 cycles |
| Bench runs | all pass | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 |
| Coverage, mutants | 90% of lines and branches; mutants caught | 99.6%, 99.5%; 100% | same RTL and bench |
| Cells | about 36,000 (corrected to about 43,000) | 42,905 synthesized; 63,441 placed | 64,580 placed |
| Outline | 1.4:1, 7.456 to 7.607 mm2 (goal) | 3,243.08 by 2,322.40 um, 7.532 mm2 (goal passes) | same outline |
| Global-route overflow | none | 0 | (base route) |
| Detailed routing | clean | clean (passes) | clean (passes) |
| DRC | clean | clean (passes); SRAMs as black boxes | clean (passes); SRAMs as black boxes |
| LVS | clean | clean (passes) | clean (passes) |
| Antennas | none over the ratio | none (passes) | none (passes) |
| Setup at ss, tt, ff | not negative | +0.090, +2.550, +3.555 ns (passes) | +0.130, +2.601, +3.584 ns (passes) |
| Hold at ss, tt, ff | not negative (`lra_eco` at 60 ps of uncertainty) | +0.220, +0.098, +0.042 ns (passes) | +0.156, +0.043, +0.032 ns (passes) |
| Max transition and capacitance | 1.5 ns (`lra_eco` 1.0 ns) | none over (passes); worst 0.456 ns at ss | 462 slew pins at ss (worst 1.34 ns); capacitance passes |
| Clock insertion at ss (own check) | at most 3.5 ns | 3.24 ns; 1.17 ns at ff | 3.32 ns; 1.19 ns at ff |
| Port registers and clock-pin slew | within the sign-off's limits | pass (port registers 348 ps from the mean at ss) | pass (361 ps) |
| Static IR drop | 3% a rail | 0.64% (11.5 mV) | 0.64% (11.5 mV) |
| Power on the workload | estimate | 239.9 mW | 240.3 mW |
| Hold buffers (own check) | under 8% of cell area | 0.68% (428 cells) | 0.79% (501 cells) |
| SRAM input slew at ss (own check) | at most 0.5 ns | 0.456 ns (passes) | 0.485 ns (passes) |
| Scan shift, four-state (own checks) | every chain, no unknown output | pass, pass | pass, pass |
| ECO changes (own check) | at most 3% | | 1,466 of 63,451 (2.31%): 218 cells and 921 diodes added, 327 resized |
| Clock tree, macros, registers unmoved | ECO keeps them | | 0 changes among 11,307 instances and 1,251 clock nets (own check and sign-off's frozen check pass) |

`lra` figures are from the mend run at commit 29fc4f7, `lra_eco` figures from the setup run at 6f0bef0 (its
ECO, route and mend rounds at 2980331). The SRAM view has one typical corner, and
its input-slew tables stop at 0.04 ns, so SRAM timing at every corner and at the measured input slews is
extrapolated.

Open items:

- `lra_eco` is not signed off: it misses transition at ss (462 pins between 1.0 and 1.34 ns; figures in the
  table and in `signoff/pending`). Its setup miss of the mend run (17 ps on the enable of the clock gate
  `u_release.u_snapshot_gate`) is met in the setup run (+0.130 ns at ss).
- The release run from a clean checkout is not complete. Its first part (record "The flow from an empty build
  folder") built `lra` from an empty build folder at commits e191b1b and d7b206a, whose `lra` stages are the
  same, in 4 h 49 min (the post-route repair's route of every signal net 2 h 48 min, the detailed route
  1 h 12 min), and wrote the same database, DEF and netlist as the mend run's build, byte for byte; its sign-off with `--record` at d7b206a gave SIGNOFF PASS lra with the mend run's figures, and
  the own checks on `lra` passed. `lra_eco`'s stages from empty (its route of every signal net takes about 2 hours) and its sign-off were not
  run in it, nor `make signoff` as one command.
- The parasitics and the GDS carry the date of their writing, and the stage stamps hash the parasitics, so every
  stage after an extraction runs again whenever the extraction does, even when the parasitics are the same.
- Routing again on a routed database: a route of only the changed nets with every other net held as fixed
  wiring does not converge east of the middle macro row, so the post-route repair of `lra` and the ECO of
  `lra_eco` route every signal net again around the held clock tree. Those routes leave markers, most of them
  between signal nets and held clock wires beside cells that a repair changed. The mend stages clear them:
  they list the nets of every marker of the router's own check, clock nets among them, and route them again
  around the other nets' held wires; clock nets routed so keep their cells, places and sinks.
- `lra_eco` transition, attempts: (1) repair to the limit: 915 pins over 1.0 ns in the resize run,
  on 120 nets, 110 of which the ECO did not change, since its route of every signal net lengthens them;
  (2) a slew repair in the mend stage after that route: it changed 89 cells in the congested region and its
  held route left 209 markers there (trial on the resize run's ECO); (3) the ECO's repair with a 5% margin:
  462 pins (worst 1.34 ns), the mend run's figure; a 10% margin changed 1,062 cells on the resize run's base,
  which with the route's diodes would pass the 3% bound; (4) closing rounds on the extracted wires with the
  congested region kept out of the repairs: `repair_design` there leaves 110 pins on 19 nets, since it
  buffers by its own Steiner estimate, which reads a detoured route short, so the rounds also size up those
  nets' drivers or buffer them, and repair setup by sizing. They left 55 slew pins at ss by the flow's
  count, 42 of them on 8 nets driven from inside the kept region, and setup at +0.096 ns by the flow on the
  extraction of round 9, but 13 markers of the router check after 10 rounds, 5 of them shorts at the south
  mouth of the channel between the second and third macros of the middle row, where their routes around the
  held wires stood still from round 5 on. A sign-off of that result without `--record` gave setup +0.096 ns
  at ss, 55 slew pins (worst 1.224 ns) and 4 shorts in its routing check; an 11th round that also freed the
  held nets near the markers stood at 31 and 34 markers after two passes. (5) A round after the setup round
  that sized 68 of the 75 drivers in place, buffering nothing: its route of 387 nets left 303 markers, 120 in
  the kept region and 63 at the south mouths of the channels on either side of the middle row's second macro.
  What limits it is the held route in the crowded parts of the die: a changed long net is routed again whole
  and takes the shortest way round the macros. Records "Closing the production revision on its extracted
  wires" and "Meeting the production revision's setup by sizing".
- Lane 0's receiver input registers lie far from their ports on the west edge (1.4 and 1.8 mm for the two
  that were read), and the SRAM read registers 0.6 to 1.2 mm from the read pins, against the plan; both cost
  repair buffers, and the second about 14 mW on the read data.
- The placement stages pad only `conb_1`; `and2_0` needs the same padding (npc.2), which the post-route repair
  applies by moving one cell of each such pair.
- The mend run's and the setup run's sign-offs with `--record` ran from a clone outside the project folder,
  where the lock check compares nothing (N/A); the release run on the mend run's build, from the project folder,
  compared it (passes).
- The setup round sizes along the worst path with its own loop of `replace_cell`, since `repair_timing`'s
  sizing stopped with signal 11 in the global router's database callback (`GlobalRouter::addDirtyNet` from
  `dbInst::swapMaster`) in a session where `repair_design` had changed nothing before it.
- Placement does not follow the plan's regions: fences per unit stopped global placement (GPL-0304).
- The handed-off SDC sources the sign-off's `sdc.tcl` by its installed path, which the parent team needs too.
- Power is 239.9 mW against the plan's estimate of 120 mW. The sign-off adds the specification's 8 mW a
  macro on top of the macro's own 4.48 mW from its view (124.8 mW for the ten), and logic and clock take
  115 mW against the plan's 40 mW: clock tree 29.4 mW, registers 32.4 mW, repair buffers about 36 mW
  (closing run's split; the figures of this run differ by under 1 mW in total).
- Repeated code: `flow/held_merge.tcl` repeats the supply connection rules of `flow/pdn.tcl`, and
  `flow/rounds.tcl` still sets two settings of the earlier post-route route that no stage reads. Both
  `flow/pdn.tcl` and `flow/rounds.tcl` are inputs of the stages up to the detailed route, which were not run
  again. `flow/resize.tcl` repeats the change count of `eco/lra_eco.tcl` and the clock-net hold of
  `flow/frozen.tcl`; `flow/resize.tcl` and `flow/reroute.tcl`, where a shared count would go, are inputs of
  stages that were not run again. `flow/reroute.tcl`'s marker-net reader splits a marker's sources as a Tcl
  list, which drops the escapes of bracketed net names; `flow/mend.tcl` reads them as text. `flow/flow.mk`
  spells out each of the eleven closing rounds; a loop over them in make changed the rounds' stage commands
  (a blank before the file names), so it was not kept.

## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make and the sky130A
kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make model` also needs rumur (Debian package
`rumur`). The test command that every landing runs is

    make ci

It runs the reference model's unit tests, checks that the committed test cases match their generator, runs
`signoff run signoff/lra.toml --only lock,design,bench,coverage,mutants`, runs the flow from RTL through
detailed placement with the floorplan check and its self-test, and runs `signoff run signoff/lra.toml
--early` on the placed database. It ends with a line that counts the passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make bench-eb-depth` | the same with `EB_DEPTH` at 8 and at 24 |
| `make model` | model-checks the slot-ownership protocol with rumur (outside CI, under 2 minutes) |
| `make flow` | synthesis through detailed placement, with the layout picture |
| `make flow-routed` | the flow on to scan chains, clock tree, global and detailed routing, extraction, post-route repair and its route, the resize of its weak repeaters, two mend rounds on the extracted route, fill and GDS (`FINAL_FROM=mend` leaves out the second mend round, `FINAL_FROM=resize` both, `FINAL_FROM=eco` the resize too) |
| `make flow-eco-gds` | the production revision `lra_eco` from `lra`'s final database, with its two mend rounds and the setup round, to GDS (`ECO_FINAL_FROM=mend_again` leaves the setup round out; `close1` to `close11` and `size1` take the attempts after the mend rounds, which leave router markers) |
| `make flow-handoff`, `make flow-handoff-eco` | each revision's hand-off views in `build/flow/lra/handoff/REVISION`, with the abstract check |
| `make signoff` | rebuilds both revisions to GDS and their hand-off views, signs both off whole, and runs the project's own checks on both, side by side (`SIGNOFF_ARGS=--record` to record the run; logs in `build/signoff`) |
| `make own-checks` | the project's own checks: four-state and scan shift simulations, clock insertion and slew, SRAM input slew, hold buffers, floorplan, each with its self-test |
| `make own-eco-count`, `make own-eco-frozen` | the ECO revision's change count and its unmoved clock tree, macros and registers |
| `make flow-redo FLOW_FROM=place` | restarts the flow from one stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Build output goes to `build/`, which is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top module `lra` |
| `tb/` | the self-checking testbench and its runner |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | bench stimulus and expected beats, generated from the model |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | the Yosys and OpenROAD flow, one Tcl script a stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table, the run records and the layout picture |
