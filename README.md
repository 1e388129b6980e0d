# Giessen-LRA link reassembler

`lra` is the time-multiplexed link reassembler of a layer-2 trigger concentrator ASIC. It takes event slices
from ten links, keeps each slice in a slot of its link's 512x32 SRAM, and releases one complete event every
eight cycles (10.02 million events a second) to the trigger-algorithm neighbor. It runs on one clock at
80.16 MHz and is implemented flat in sky130hd with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

## Status

The block ships in two revisions from one routed database: `lra` at the base limits, and `lra_eco`, which a
script (`eco/lra_eco.tcl`, with the mend, setup and keep rounds after its route) makes from `lra`'s final
database with 60 ps of hold uncertainty and a 1.0 ns transition limit. Neither revision on main is signed off
at its own limits; every miss stands in `signoff/pending` with its figure. Runs table in `runs/runs.rst`. The
figures below for main's `lra` come from commit d290810.

- **Main's `lra`** (record "Diodes counted as diffusion"; built from an empty folder, stages to extraction at
  8cd8ba8, post-route repair to the third mend round at ba57ae4, later rounds, fill, GDS and views at d290810,
  whose stages for the earlier ones are those of ba57ae4) is **not signed off**: `signoff run
  signoff/lra.toml` at d290810 gave `SIGNOFF FAIL lra (not signed off): 26 passed; failed: drc, record; open:
  routing, lvs`. Routing has 89 items (19 shorts), LVS 11 shorts, DRC 44 items, all where the fourth to
  eighth mend rounds' routes of their marked nets around the held wires did not converge (46 to 204 markers
  by their own count, most of them east of the middle macro row); the cell area, 665,277 um2 with 19,449
  antenna diodes, is 4.2% over its recorded figure. Antennas, setup (+0.139 ns at ss), hold (+0.052 ns at ff),
  transition, clocks and IR pass. Of the project's own checks, the antenna check (a diode counted as diffusion
  alone) passes, as do four-state, scan shift, SRAM input slew and hold buffers; clock insertion fails at
  3.550 ns at ss against 3.5 ns.
- **Main's `lra_eco`** is **not signed off** and has not been built on main's present flow. Its last build, on
  the base of 88530af (record "Production revision on main"), failed routing (78 items), its change count
  (5.55% against 3%), its unmoved clock tree (150 changes), its clock insertion (3.56 ns) and transition (46
  pins over 1.0 ns, worst 1.325 ns). A `make signoff` of commit 7cc28b1 from a clean checkout, the one run of
  `make signoff` as one command on main so far, also failed `lra_eco` on LVS (5 shorts), DRC (52 items) and
  its recorded figures.
- **Release 1.0** (commit ca6e553, record "Release 1.0") passed the sign-off of its time on `lra`
  (`SIGNOFF PASS`) and not on `lra_eco` (393 slew pins over 1.0 ns). Its flow and that sign-off judged
  antennas with the kit's cell LEF, which gives the diode's pin a gate area of 0.4347 um2, so that each diode
  lowered a net's ratio as if it were a gate; the GDS of `lra` at 7cc28b1, built the same way, stood at 124
  nets over the ratio with a diode counted as diffusion alone (worst 10,985 against 3,304 on met3). Release
  1.0's layouts were not measured so and are taken as failing the antenna rule.
- From an empty build folder `lra` takes about 4 h of stages to its hand-off views on this machine, `lra_eco`
  about 4 h more and the two sign-offs about 45 minutes, so both revisions cannot be built and signed off
  within one working session here.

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

![Routed layout](runs/antenna_routed.png)

The picture shows the cells of main's `lra` on the build of record "Diodes counted as diffusion" (d290810),
drawn by the flow's picture stage (taps, diodes and fill left out; release 1.0's is `runs/lra_routed.png`):
receivers in red, writers in light red, lanes and position map in blue, framer and monitor in green,
scoreboard in purple, release in orange, other logic and the clock tree in grey, SRAM macros in light grey.

| Target | Specification | `lra`, release run at ca6e553 | `lra_eco`, release run at ca6e553 | main's `lra` at d290810 |
|---|---|---|---|---|
| Events | one every 8 cycles | 8.000 cycles an event | 8.000 cycles an event | same RTL and bench as 88530af: 8.000 cycles an event |
| Release to first beat | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles |
| Bench runs | all pass | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 |
| Coverage, mutants | 90% of lines and branches; mutants caught | 99.6%, 99.5%; 100% | same RTL and bench | 99.6%, 99.5%; 100% |
| Cells | about 36,000 (corrected to about 43,000) | 42,905 synthesized; 63,441 placed | 64,580 placed | 42,877 synthesized; 73,068 placed (19,449 antenna diodes) |
| Outline | 1.4:1, 7.456 to 7.607 mm2 (goal) | 3,243.08 by 2,322.40 um, 7.532 mm2 (goal passes) | same outline | same outline |
| Global-route overflow | none | 0 | (base route) | 0 |
| Detailed routing | clean | clean (passes) | clean (passes) | 89 items, 19 shorts (fails) |
| DRC | clean | clean (passes); SRAMs as black boxes | clean (passes); SRAMs as black boxes | 43 m1.2 and 1 ct.2 items (fails); SRAMs as black boxes |
| LVS | clean | clean (passes) | clean (passes) | 11 shorts, the routing shorts (fails) |
| Antennas (sign-off, `check_antennas` on the kit's LEF) | none over the ratio | none (passes) | none (passes) | none (passes) |
| Antennas, a diode as diffusion alone | none over the ratio | not measured | not measured | none over on the final database, 0 of 53,600 nets (own check passes; SRAM pin shapes only) |
| Setup at ss, tt, ff | not negative | +0.090, +2.550, +3.555 ns (passes) | +0.130, +2.601, +3.584 ns (passes) | +0.139, +4.440, +4.948 ns (passes) |
| Hold at ss, tt, ff | not negative (`lra_eco` at 60 ps of uncertainty) | +0.220, +0.098, +0.042 ns (passes) | +0.156, +0.043, +0.032 ns (passes) | +0.306, +0.117, +0.052 ns (passes) |
| Max transition and capacitance | 1.5 ns (`lra_eco` 1.0 ns) | none over (passes) | 393 slew pins at ss (worst 1.34 ns); capacitance passes | none over (passes) |
| Clock insertion at ss (own check) | at most 3.5 ns | 3.24 ns; 1.17 ns at ff | 3.32 ns; 1.18 ns at ff | 3.550 ns, rising edge (fails); 1.349 ns at ff |
| Port registers and clock-pin slew | within the sign-off's limits | pass (port registers 348 ps from the mean at ss) | pass (361 ps) | pass (clock-pin slew 134 ps) |
| Static IR drop | 3% a rail | 0.64% (11.5 mV) | 0.64% (11.5 mV) | 0.59% (10.6 mV) |
| Power on the workload | estimate | 239.9 mW | 240.3 mW | 235.9 mW |
| Hold buffers (own check) | under 8% of cell area | 0.68% (428 cells) | 0.79% (501 cells) | 1.00% (681 cells) |
| SRAM input slew at ss (own check) | at most 0.5 ns | 0.456 ns (passes) | 0.485 ns (passes) | 0.473 ns (passes) |
| Scan shift, four-state (own checks) | every chain, no unknown output | pass, pass | pass, pass | pass, pass |
| ECO changes (own check) | at most 3% |  | 1,470 of 63,451 (2.32%): 218 cells and 921 diodes added, 331 resized |  |
| Clock tree, macros, registers unmoved | ECO keeps them |  | 0 changes among 11,307 instances and 1,251 clock nets (own check and sign-off's frozen check pass) |  |

The first two columns' figures are the release run's, at commit ca6e553. The third is the sign-off of main's
`lra` at d290810 without `--record` and the project's own checks on the same build (record "Diodes counted as
diffusion"). Main's `lra_eco` has no column, since it has not been built on main's present flow (above).

Open items:

- `lra`'s routing, LVS and DRC (rows `lra:routing`, `lra:lvs`, `lra:drc`): the mend rounds route their changed
  and marked nets around every other net held as fixed wiring. On this build the fourth to eighth rounds'
  routes did not converge east of the middle macro row and near x 880 um, y 1,370 um (46, 69, 160, 139 and 204
  markers), and the flow fills the eighth round's database. Freeing the held nets within 10 um of the markers
  too was worse in one trial (756 violations after seven iterations). The flow has no mend for them yet.
- `lra`'s clock insertion by the project's own check (row `own-clock-lra`): 3.550 ns at ss on the rising edge,
  67 pins over 3.5 ns, all behind `clk_trunk_tap_8` and the spine inverter `clk_trunk_south_west_1`
  (`inv_12`). The post-route repair sizes a trunk inverter only where it lowers the latest arrival of the
  whole tree, and the route of every net after it adds about 0.1 ns. Sizing the trunk in a mend round made it
  worse (4.005 ns), since that round's route draws the trunk nets around the held wires (record "Diodes
  counted as diffusion").
- `lra`'s recorded figures (row `lra:record`): the antenna diodes take the cell area to 665,277 um2, 4.2% over
  `runs/signoff.csv`, which is recorded again only on a signed-off layout.
- The project's own antenna check reads the SRAMs' pin shapes and their views' gate area of 0.06 um2 on each
  input, not the metal inside the macros, so a net into an SRAM is judged without the macro's own metal.
- `lra_eco`'s LVS, DRC and recorded figures (rows `lra_eco:lvs`, `lra_eco:drc` and `lra_eco:record`): from the
  `make signoff` of 7cc28b1 above; the LVS shorts and DRC items lie where its routes of changed nets around
  the held wires leave routing items (row `lra_eco:routing`). `lra_eco` has not been built with the cell LEF
  copy (row `own-antenna-lra_eco`); the antenna repairs of its routes of every net will add diodes to its
  change count, which the diodes already put over 3% on the base of 88530af.
- `lra_eco` on main (rows `lra_eco:routing`, `lra_eco:electrical`, `own-eco-count`, `own-eco-frozen` and
  `own-clock-lra_eco`): on the base of 88530af its routes of changed nets around the held wires left 78
  routing items east of the middle macro row, the antenna repairs of its three routes of every net added 2,851
  diodes (5.55% changed against 3%), the keep round resized the trunk root and the held routes' antenna
  repairs moved clock loads and framer output registers (150 changes), and 46 slew pins stay over 1.0 ns at
  ss. The keep round and the held route now hold the tree by its nets and its cells' places (commit 24ea831);
  the routing and the change count have no mend in the flow yet. A route of only the changed nets with every
  other net held as fixed wiring does not converge east of the middle macro row on any base so far (records
  "Routing every net after the repair" and "Production revision on main").
- No build of both revisions within one session (above).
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
| `make flow-routed` | the flow on to scan chains, clock tree, global and detailed routing, extraction, post-route repair and its route, eight mend rounds on the extracted route (a round with no cell to change and no net to route takes the database before it), fill and GDS (`FINAL_FROM=mend_sixth` fills the sixth round's database) |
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
