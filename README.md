# Giessen-LRA link reassembler

`lra` is the time-multiplexed link reassembler of a layer-2 trigger concentrator ASIC. It takes event slices
from ten links, keeps each slice in a slot of its link's 512x32 SRAM, and releases one complete event every
eight cycles (10.02 million events a second) to the trigger-algorithm neighbor. It runs on one clock at
80.16 MHz and is implemented flat in sky130hd with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

## Status

The block ships in two revisions from one routed database: `lra` at the base limits, and `lra_eco`, which a
script (`eco/lra_eco.tcl`, with the mend, setup and keep rounds after its route) makes from `lra`'s final
database with 60 ps of hold uncertainty and a 1.0 ns transition limit. Neither revision on main is signed off
at its own limits; every miss stands in `signoff/pending` with its figure. Runs table in `runs/runs.rst`.

- **Release 1.0** (commit ca6e553, record "Release 1.0"): `lra` is signed off (SIGNOFF PASS, release bars
  pass, project's own checks pass); `lra_eco` is not (SIGNOFF OPEN: 393 slew pins over 1.0 ns at ss, worst
  1.34 ns; every other check passes). Release 1.0 stays buildable at ca6e553; its build took three sessions in
  one build folder.
- **Main's `lra`, last full sign-off** (commit 88530af, record "Port registers on the trunk"): `SIGNOFF PASS
  lra: 29 passed`, but the project's own clock insertion check fails: the falling edge reaches
  `g_link[0].u_lane.read_link_enabled_reg` at 3.74 ns at ss against 3.5 ns (rising edge 3.46 ns). So main's
  `lra` is **not signed off**.
- **Main's `lra` at a728f98** (record "Both clock edges") is **not signed off**. The post-route repair sizes
  the clock trunk by both edges and the first mend round sizes the latest branch again. It was built from an
  empty build folder to its hand-off views in 2 h 46 min of stages (`make flow-handoff`; the stages before the
  route of every net after the post-route repair ran at fae373a, whose stages for them are a728f98's). The
  falling edge now reaches the latest register at 3.249 ns at ss, but the rising edge reaches
  `g_link[0].u_rx.write_data[20]_reg` at 3.504 ns, so the project's own clock insertion check still fails, by
  4 ps. The flow's timing of its final database reads setup +0.142 ns at ss and hold +0.053 ns at ff, and no
  slew or capacitance pin over its limit. Its sign-off (`signoff run signoff/lra.toml`, without `--record`)
  gave `SIGNOFF FAIL lra (not signed off): 28 passed; failed: routing, lvs`, on one met1 short between
  `g_link[0].u_rx.accepted_slots[40]` and `net10963` that the seventh mend round's route left; DRC, setup,
  hold, transition, clocks and IR pass. Filled from the eighth mend round instead (`FINAL_FROM=mend_eighth`),
  a copy of the build passed the routing check; its other checks were not run.
- **Main's `lra` at ba57ae4** (record "Diodes counted as diffusion") is **not signed off**; no sign-off has
  run on it. The flow now reads a run-time copy of the cell LEF in which the diode's pin has no gate area, so
  that its antenna check and repair see the true ratio, and the project's own antenna check (`make
  own-antenna`) judges every layer of the drawn wires. The build from an empty folder (`make flow-handoff`,
  stopped during its fourth mend round) added 1,548 jumpers and 13,881 diodes in its global route's antenna
  repair, and its routes then left 168 nets over a ratio on the detailed route, 16 after the route of every
  net and none after the first and second mend rounds, by the own check and by `check_antennas` on the
  run-time LEFs alike; 73,067 cells without taps (19,449 diodes), setup +0.041 ns at ss and hold +0.052 ns at
  ff by the flow on the first mend round's extraction, and the latest clock arrival at 3.612 ns at ss after
  that round (row `own-clock-lra`). Its last mend rounds, fill, GDS, views, sign-off and other own checks did
  not run.
- **Antennas on the layouts before 8cd8ba8**: the flow and sign-off judged them with `check_antennas` on the
  kit's cell LEF, which gives the diode's pin a gate area of 0.4347 um2, so that each diode lowered a net's
  ratio as if it were a gate. Measured on the GDS of `lra` at commit 7cc28b1 (the layout of the a728f98 build
  above) with a diode counted as diffusion alone, 124 nets stood over the ratio, the worst at 10,985 on met3
  against 3,304. Release 1.0's layouts have not been measured so, and are taken as failing.
- **Main's `lra_eco`** is **not signed off**. Its last build is on the base of 88530af (record "Production
  revision on main"): five sign-off checks run (`--only`), routing fails on 78 items, 46 slew pins over 1.0 ns
  at ss (worst 1.325 ns) stay open, and the project's own checks fail its change count (5.55% against 3%), its
  unmoved clock tree, macros and registers (150 changes) and its clock insertion (falling edge 3.56 ns). The
  flow's mends since then (the keep round and the held route hold the clock tree by its nets and cells, commit
  24ea831; tie-cell padding in the held route, a728f98) have not been built on `lra_eco` here. A `make
  signoff` of commit 7cc28b1 from a clean checkout, which built both revisions, failed `lra_eco` on LVS (5
  shorts between antenna diodes' nets and logic nets east of the middle macro row), DRC (4 met1 width, 47 met1
  spacing and 1 met2 spacing items) and its recorded figures (cell area 653,450 against the recorded 637,902
  um2, change fraction 0.0067 against 0.0085, exceptions 1 against 2), beside its pending rows; it has not
  been built with the cell LEF copy.
- No `make signoff` has run on main as one command. From an empty build folder `lra` takes about 3 h of stages
  to its hand-off views on this machine (2 h 46 min on the build above), `lra_eco` about 4 h more and the two
  sign-offs about 45 minutes, so both revisions cannot be built and signed off within one working session
  here.

The release run's verdicts:

    SIGNOFF PASS lra: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN lra_eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The project's own checks passed on both revisions in it (`OWN_CHECKS PASS` twice): scan shift through all
ten chains, the four-state simulation, clock insertion (3.24 ns at ss on `lra`, 3.32 ns on `lra_eco`),
hold-buffer share, SRAM input slew (0.456 and 0.485 ns at worst) and floorplan, each with its self-test, and
on `lra_eco` the ECO's change count (2.32% of the base's instances; 921 of the 1,470 changes are the diodes of
its route's and mend rounds' antenna repair) and its unmoved clock tree, macros and registers. The release
bars, applied to the release run's build of `lra` from the project folder with the lock compared, at commit
cba23f2 (`signoff run signoff/lra.toml --release`):

    SIGNOFF PASS lra: 30 passed; not applicable: frozen, rebuilt, levels, faults

They were not applied to `lra_eco`, which does not pass.

![Routed layout](runs/both_edges_routed.png)

The picture shows the cells of main's `lra` on the build of record "Both clock edges" (a728f98), drawn by the
flow's picture stage (taps, diodes and fill left out; release 1.0's is `runs/lra_routed.png`):
receivers in red, writers in light red, lanes and position map in blue, framer and monitor in green,
scoreboard in purple, release in orange, other logic and the clock tree in grey, SRAM macros in light grey.

| Target | Specification | `lra`, release run at ca6e553 | `lra_eco`, release run at ca6e553 | main's `lra`, sign-off at 88530af | main's `lra`, build at a728f98 |
|---|---|---|---|---|---|
| Events | one every 8 cycles | 8.000 cycles an event | 8.000 cycles an event | 8.000 cycles an event | same RTL and bench |
| Release to first beat | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | same RTL and bench |
| Bench runs | all pass | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 |
| Coverage, mutants | 90% of lines and branches; mutants caught | 99.6%, 99.5%; 100% | same RTL and bench | 99.6%, 99.5%; 100% | 99.6%, 99.5%; 100% |
| Cells | about 36,000 (corrected to about 43,000) | 42,905 synthesized; 63,441 placed | 64,580 placed | 42,877 synthesized; 64,368 placed | 42,877 synthesized; 64,222 placed |
| Outline | 1.4:1, 7.456 to 7.607 mm2 (goal) | 3,243.08 by 2,322.40 um, 7.532 mm2 (goal passes) | same outline | same outline | same outline |
| Global-route overflow | none | 0 | (base route) | 0 | 0 |
| Detailed routing | clean | clean (passes) | clean (passes) | clean (passes) | 1 short on met1 (fails) |
| DRC | clean | clean (passes); SRAMs as black boxes | clean (passes); SRAMs as black boxes | clean (passes); SRAMs as black boxes | clean (passes); SRAMs as black boxes |
| LVS | clean | clean (passes) | clean (passes) | clean (passes) | 1 short, the routing short (fails) |
| Antennas (sign-off, `check_antennas` on the kit's LEF) | none over the ratio | none (passes) | none (passes) | none (passes) | none (passes) |
| Antennas, a diode as diffusion alone | none over the ratio | not measured | not measured | not measured | 124 nets over on the GDS at 7cc28b1, worst 10,985 against 3,304 on met3 (fails) |
| Setup at ss, tt, ff | not negative | +0.090, +2.550, +3.555 ns (passes) | +0.130, +2.601, +3.584 ns (passes) | +0.087, +4.600, +4.956 ns (passes) | +0.142, +4.578, +5.023 ns (passes) |
| Hold at ss, tt, ff | not negative (`lra_eco` at 60 ps of uncertainty) | +0.220, +0.098, +0.042 ns (passes) | +0.156, +0.043, +0.032 ns (passes) | +0.209, +0.064, +0.051 ns (passes) | +0.290, +0.123, +0.053 ns (passes) |
| Max transition and capacitance | 1.5 ns (`lra_eco` 1.0 ns) | none over (passes) | 393 slew pins at ss (worst 1.34 ns); capacitance passes | none over (passes) | none over (passes) |
| Clock insertion at ss (own check) | at most 3.5 ns | 3.24 ns; 1.17 ns at ff | 3.32 ns; 1.18 ns at ff | rising edge 3.46 ns, falling edge 3.74 ns (fails); 1.28 and 1.44 ns at ff | rising edge 3.504 ns (fails), falling edge 3.249 ns; 1.356 and 1.281 ns at ff |
| Port registers and clock-pin slew | within the sign-off's limits | pass (port registers 348 ps from the mean at ss) | pass (361 ps) | pass (port registers 435 ps from the mean at ss; clock-pin slew 129 ps) | pass (port registers 376 ps from the mean at ss; clock-pin slew 135 ps) |
| Static IR drop | 3% a rail | 0.64% (11.5 mV) | 0.64% (11.5 mV) | 0.59% (10.5 mV) | 0.59% (10.5 mV) |
| Power on the workload | estimate | 239.9 mW | 240.3 mW | 234.8 mW | 235.4 mW |
| Hold buffers (own check) | under 8% of cell area | 0.68% (428 cells) | 0.79% (501 cells) | 1.05% (675 cells) | 1.08% (695 cells) |
| SRAM input slew at ss (own check) | at most 0.5 ns | 0.456 ns (passes) | 0.485 ns (passes) | 0.467 ns (passes) | 0.456 ns (passes) |
| Scan shift, four-state (own checks) | every chain, no unknown output | pass, pass | pass, pass | pass, pass | pass, pass |
| ECO changes (own check) | at most 3% | | 1,470 of 63,451 (2.32%): 218 cells and 921 diodes added, 331 resized | |  |
| Clock tree, macros, registers unmoved | ECO keeps them | | 0 changes among 11,307 instances and 1,251 clock nets (own check and sign-off's frozen check pass) | |  |

The first two columns' figures are the release run's, at commit ca6e553. The third is the sign-off of main's
`lra` at 88530af and the project's own checks on the same build (record "Port registers on the trunk"). The
fourth is the build of record "Both clock edges" at a728f98: its sign-off without `--record` and the project's
own checks, the clock insertion at f3898a7, which reads the latency to the picosecond (record "Both clock
edges"). Main's `lra_eco` has no column, since it has not been built on main's present flow (above).

Open items:

- Antennas: no layout on main has passed the project's own antenna check with a sign-off beside it. On the
  build of record "Diodes counted as diffusion" the own check passes on the first and second mend rounds'
  databases, but that build has no final database, GDS or sign-off yet; the build of a728f98 fails on its GDS
  (124 nets, above). The global route stage adds about 13,900 diodes, 2.5 um2 each, so the cell area moves
  past 2% of the figure in `runs/signoff.csv`, which needs recording again once such a build is signed off.
  `lra_eco` has not been built with the cell LEF copy; the antenna repairs of its routes of every net will add
  diodes to its change count, which the diodes already put over 3% on the base of 88530af.
- `lra_eco`'s LVS, DRC and recorded figures (rows `lra_eco:lvs`, `lra_eco:drc` and `lra_eco:record`): from the
  `make signoff` of 7cc28b1 above; the LVS shorts and DRC items lie where its routes of changed nets around
  the held wires leave routing items (row `lra_eco:routing`), and the figures can be recorded again only on a
  build of `lra_eco` here.

- `lra`'s clock insertion by the project's own check (row `own-clock-lra`): on the build of record "Both clock
  edges" (a728f98) the rising edge reaches the latest register at 3.504 ns at ss against 3.5 ns, and the
  falling edge at 3.249 ns. The first mend round sizes the gates and buffers of one branch only, that of the
  latest register at the time; after it the latest register lay behind `clk_trunk_tap_23` and the cluster
  buffers of `clk_cluster_146`, which no round sized. The tree arrives late wherever a gate is behind a tap
  (record "Clock edges at the trunk"). Open.
- `lra`'s routing and LVS (rows `lra:routing` and `lra:lvs`): on the build of record "Both clock edges" one
  met1 short between `g_link[0].u_rx.accepted_slots[40]` and `net10963`, left by the seventh mend round's
  route of its changed and marked nets around the held wires. The flow fills the seventh round's database by
  default; filled from the eighth round, a copy of the build passed the routing check, and its other checks
  were not run.
- `lra_eco` on main (rows `lra_eco:routing`, `lra_eco:electrical`, `own-eco-count`, `own-eco-frozen` and
  `own-clock-lra_eco`): on the base of 88530af its routes of changed nets around the held wires left 78
  routing items east of the middle macro row, the antenna repairs of its three routes of every net added 2,851
  diodes (5.55% changed against 3%), the keep round resized the trunk root and the held routes' antenna
  repairs moved clock loads and framer output registers (150 changes), and 46 slew pins stay over 1.0 ns at
  ss. The keep round and the held route now hold the tree by its nets and its cells' places (commit 24ea831);
  the routing and the change count have no mend in the flow yet. A route of only the changed nets with every
  other net held as fixed wiring does not converge east of the middle macro row on any base so far (records
  "Routing every net after the repair" and "Production revision on main").
- No `make signoff` on main as one command, and no build of both revisions within one session (above).
- The eighth mend round stops when the seventh leaves no marked net (its router has no net to route), so the
  flow fills the seventh round's database; a base that needs the eighth round must set `FINAL_FROM`.
- Release 1.0's parasitics and GDS carry the date of their writing, and its stage stamps hash the parasitics,
  so every stage after an extraction runs again whenever the extraction does. Main's stamps drop the SPEF's
  `*DATE` line and its stream is written without dates (commit 14e7699).
- The route session reads no timing libraries, so its global router would take every clock net to met3 and
  met4; the held route routes the clock leaf nets as signal nets and sets them back afterwards. Its antenna
  repair moves locked cells, so the held route puts every cell of a held net or a clock net back and legalizes
  the others around them, with the tie cells padded, and stops if a held cell is still off its place or a cell
  abuts a tie cell. `check_placement` cannot judge that session, since it reports every cell under the held
  nets' special wiring.
- The placement stages pad only `conb_1`; `and2_0` needs the same padding (npc.2), which the post-route repair
  applies by moving one cell of each such pair.
- The setup round sizes along the worst path with its own loop of `replace_cell`, since `repair_timing`'s
  sizing stopped with signal 11 in the global router's database callback (`GlobalRouter::addDirtyNet` from
  `dbInst::swapMaster`).
- Placement follows the plan's regions only where registers are held at their pins and where the partial
  blockages thin it out: fences per unit stopped global placement (GPL-0304).
- Release 1.0's handed-off SDC sources the sign-off's `sdc.tcl` by its installed path. Main writes it with
  every value resolved (commit ce5b4b2), using OpenSTA's `-reference_pin`, which is not standard SDC.
- Power is 239.9 mW in release 1.0 against the plan's estimate of 120 mW. The sign-off adds the
  specification's 8 mW a macro on top of the macro's own 4.48 mW from its view (124.8 mW for the ten), and
  logic and clock take 115 mW against the plan's 40 mW.
- The SRAM view has one typical corner, and its input-slew tables stop at 0.04 ns, so SRAM timing at every
  corner and at the measured input slews is extrapolated.
- Repeated code: in `scripts/reading`, `nets.py` walks a buffer chain forward in two functions of the same
  shape, and `slews.tcl` repeats one report loop for drivers and for pins. `scripts/reading/route_usage.py`
  runs its Tcl commands through `evalTclString`, which returns a failing command's message and raises nothing,
  so a failing command there does not stop it; the held route checks each command.
## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make and the sky130A
kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `make model` also needs rumur (Debian package
`rumur`). The test command that every landing runs is

    make ci

It runs the reference model's unit tests, checks that the committed test cases match their generator, runs
`signoff run signoff/lra.toml --only lock,design,bench,coverage,mutants`, runs the self-tests of the stage
stamps and of the hand-off SDC check, runs the flow from RTL through detailed placement with the floorplan
check and its self-test, and runs `signoff run signoff/lra.toml --early` on the placed database. It ends with a line that counts the passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs its twelve runs, which play fourteen cases |
| `make bench-eb-depth` | the same with `EB_DEPTH` at 8 and at 24 |
| `make model` | model-checks the slot-ownership protocol with rumur (outside CI, under 2 minutes) |
| `make flow` | synthesis through detailed placement, with the layout picture |
| `make flow-routed` | the flow on to scan chains, clock tree, global and detailed routing, extraction, post-route repair and its route, seven mend rounds on the extracted route, fill and GDS (`FINAL_FROM=mend_eighth` adds the eighth round, `FINAL_FROM=mend_sixth` fills the sixth round's database) |
| `make flow-eco-gds` | the production revision `lra_eco` from `lra`'s final database, with its five mend rounds, the setup round and the keep round, to GDS (`ECO_FINAL_FROM=setup` leaves the keep round out) |
| `make flow-clock-edges` | the latest clock arrival of each edge at ss on `lra`'s final database and the stages of its clock path (`CLOCK_EDGES_DB=...` for another database, `CLOCK_EDGES_SPEF=` for the placement estimate) |
| `make flow-slew-estimate` | the slew at ss of signal nets longer than 150 um by the placement estimate against the extracted route, on `lra`'s final database (`SLEW_ESTIMATE_DB=...`, `SLEW_ESTIMATE_SPEF=...`, `SLEW_ESTIMATE_SCALE=` to scale the estimate's wire) |
| `make flow-handoff`, `make flow-handoff-eco` | each revision's hand-off views in `build/flow/lra/handoff/REVISION`, with the abstract check |
| `make signoff` | rebuilds both revisions to GDS and their hand-off views, signs both off whole, and runs the project's own checks on both, side by side (`SIGNOFF_ARGS=--record` to record the run; logs in `build/signoff`) |
| `make own-checks` | the project's own checks: four-state and scan shift simulations, clock insertion and slew, SRAM input slew, hold buffers, floorplan, each with its self-test |
| `make own-eco-count`, `make own-eco-frozen` | the ECO revision's change count and its unmoved clock tree, macros and registers |
| `make flow-redo FLOW_FROM=place` | restarts the flow from one stage |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and the registers to their pins |
| `make reading READING_FLOW=... READING_SLEW=...` | reads where a build's transition misses come from (`scripts/reading`), and `make reading-usage READING_DB=...` its global-route usage by area |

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
