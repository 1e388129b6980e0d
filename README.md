# Giessen-LRA link reassembler

`lra` is the time-multiplexed link reassembler of a layer-2 trigger concentrator ASIC. It takes event slices
from ten links, keeps each slice in a slot of its link's 512x32 SRAM, and releases one complete event every
eight cycles (10.02 million events a second) to the trigger-algorithm neighbor. It runs on one clock at
80.16 MHz and is implemented flat in sky130hd with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

## Status

The design is **not signed off**. The RTL is frozen at commit 1ccf84e. The block ships in two revisions from one
routed database: the engineering revision `lra` at the base limits, and the production revision `lra_eco`,
which a script (`eco/lra_eco.tcl`) makes from `lra`'s final database with 60 ps of hold uncertainty and a
1.0 ns transition limit. The figures below come from the resize run (record "Repeaters sized without wires" in
`runs/`), whose build continued the release run's (record "Release run"): the stages through the post-route
repair and its route of every signal net have the same content at every later commit and were not run again
(started empty at commit 26c1f46 through the detailed route and its extraction, the repair and its route at
765e792). The stage `resize` and everything after it, both revisions' sign-off with `--record` and the
project's own checks ran at commit 56df1de, whose flow is that of this commit. Each sign-off ran again with
`--record` once the rows of `signoff/pending` that no longer had a fault under them were gone: `lra` at
6172f4a (slack), `lra_eco` at 6d32ea1 (slack, parasitics). Runs table in `runs/runs.rst`.

The resize run's verdicts:

    SIGNOFF OPEN lra (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN lra_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, rebuilt, levels, faults, record

The project's own checks on `lra` passed except SRAM input slew (0.556 ns at ss against 0.5 ns, one pin):
scan shift through all ten chains, the four-state simulation, clock insertion (3.24 ns at ss), hold-buffer
share, floorplan, each with its self-test. The own checks on `lra_eco` all passed, with the ECO's change
count (1.75% of the base's instances; 890 of the 1,111 changes are the diodes of its route's antenna round)
and its unmoved clock tree, macros and registers. Nothing is signed off, and `signoff run --release` was not
run.

![Routed layout](runs/lra_routed.png)

The picture shows the cells of the resize run's final `lra` database (taps, diodes and fill left out):
receivers in red, writers in light red, lanes and position map in blue, framer and monitor in green,
scoreboard in purple, release in orange, other logic and the clock tree in grey, SRAM macros in light grey.

| Target | Specification | `lra` | `lra_eco` |
|---|---|---|---|
| Events | one every 8 cycles | 8.000 cycles an event | 8.000 cycles an event |
| Release to first beat | at most 6 cycles | 5 cycles | 5 cycles |
| Bench runs | all pass | 15 of 15; gate-level 24 of 24 | 15 of 15; gate-level 24 of 24 |
| Coverage, mutants | 90% of lines and branches; mutants caught | 99.6%, 99.5%; 100% | same RTL and bench |
| Cells | about 36,000 (corrected to about 43,000) | 42,905 synthesized; 63,431 placed | 64,435 placed |
| Outline | 1.4:1, 7.456 to 7.607 mm2 (goal) | 3,243.08 by 2,322.40 um, 7.532 mm2 (goal passes) | same outline |
| Global-route overflow | none | 0 | (base route) |
| Detailed routing | clean | 26 markers (13 met1 spacing, 10 met1 and 3 met2 shorts) | 22 markers (11 met1 spacing, 11 met1 shorts), each against a clock wire |
| DRC | clean | m1.2 10, m1.1 2; SRAMs as black boxes | m1.2 6; SRAMs as black boxes |
| LVS | clean | 8 shorts (at least 1 against a clock net) | 6 shorts (the 5 named each against a clock net) |
| Antennas | none over the ratio | 22 nets | 13 nets |
| Setup at ss | not negative | +0.090 ns (passes) | +0.069 ns (passes) |
| Hold at ss, tt, ff | not negative (`lra_eco` at 60 ps of uncertainty) | +0.233, +0.098, +0.042 ns (passes) | +0.210, +0.073, +0.039 ns (passes) |
| Max transition and capacitance | 1.5 ns (`lra_eco` 1.0 ns) | 3 slew pins (1.575 ns) and 1 capacitance pin at ss | 915 slew pins at ss (worst 1.274 ns); capacitance passes |
| Clock insertion at ss (own check) | at most 3.5 ns | 3.24 ns; 1.17 ns at ff | 3.29 ns; 1.18 ns at ff |
| Port registers and clock-pin slew | within the sign-off's limits | pass | pass |
| Static IR drop | 3% a rail | 0.64% (11.5 mV) | 0.64% (11.5 mV) |
| Power on the workload | estimate | 239.9 mW | 240.1 mW |
| Hold buffers (own check) | under 8% of cell area | 0.68% (428 cells) | 0.78% (495 cells) |
| SRAM input slew at ss (own check) | at most 0.5 ns | 0.556 ns (1 pin over) | 0.486 ns (passes) |
| Scan shift, four-state (own checks) | every chain, no unknown output | pass, pass | pass, pass |
| ECO changes (own check) | at most 3% | | 1,111 of 63,441 (1.75%): 114 cells and 890 diodes added, 107 resized |
| Clock tree, macros, registers unmoved | ECO keeps them | | 0 changes among 11,306 instances and 1,251 clock nets (own check and sign-off's frozen check pass) |

All figures are from the resize run. The SRAM view has one typical corner, and its input-slew tables stop at
0.04 ns, so SRAM timing at every corner and at the measured input slews is extrapolated.

Open items:

- Neither revision is signed off. Both miss routing, LVS, antenna and DRC, and `lra` misses transition and
  capacitance at ss by a little, `lra_eco` transition at ss: the figures are in the table and in
  `signoff/pending`.
- Routing again on a routed database: a route of only the changed nets with every other net held as fixed
  wiring does not converge east of the middle macro row, so the post-route repair of `lra` and the ECO of
  `lra_eco` route every signal net again around the held clock tree (2 h 48 min and 2 h 31 min with an
  antenna round). Those routes leave most of their markers and shorts between signal nets and held clock
  wires, which the route may not move; 3 of the release run's 4 such shorts lie at cells that the repair
  changed or added, which suggests the new cells' pins under held clock metal 1 (not read further). The
  resize stage's held route of 85 changed nets added 11 markers and 4 LVS shorts to `lra`.
- `lra`: 3 pins at 1.575 ns and one capacitance pin remain over the limits at ss. The resize stage repairs by
  the placement estimate, which reads these nets under the limit; a repair on the extracted parasitics of the
  final route would reach them. The right place of the second repair is the post-route repair itself, which
  the ECO script already has, but a change there routes every signal net again.
- `lra_eco`: 915 pins between 1.0 and 1.274 ns at ss. The ECO repairs transition to the limit without margin,
  and its route of every signal net lengthens nets a little after it.
- Lane 0's receiver input registers lie far from their ports on the west edge (1.4 and 1.8 mm for the two
  that were read), and the SRAM read registers 0.6 to 1.2 mm from the read pins, against the plan; both cost
  repair buffers, and the second about 14 mW on the read data.
- The placement stages pad only `conb_1`; `and2_0` needs the same padding (npc.2), which the post-route repair
  applies by moving one cell of each such pair.
- The sign-off's lock check ran from a clone outside the project folder and compared nothing (N/A).
- Placement does not follow the plan's regions: fences per unit stopped global placement (GPL-0304).
- The handed-off SDC sources the sign-off's `sdc.tcl` by its installed path, which the parent team needs too.
- Power is 239.9 mW against the plan's estimate of 120 mW. The sign-off adds the specification's 8 mW a
  macro on top of the macro's own 4.48 mW from its view (124.8 mW for the ten), and logic and clock take
  115 mW against the plan's 40 mW: clock tree 29.4 mW, registers 32.4 mW, repair buffers about 36 mW
  (closing run's split; the figures of this run differ by under 1 mW in total).
- Repeated code: `flow/held_merge.tcl` repeats the supply connection rules of `flow/pdn.tcl`, and
  `flow/rounds.tcl` still sets two settings of the earlier post-route route that no stage reads. Both
  `flow/pdn.tcl` and `flow/rounds.tcl` are inputs of the stages up to the detailed route, which were not run
  again. `flow/resize.tcl` repeats the change count of `eco/lra_eco.tcl`; a shared procedure would go into
  `flow/reroute.tcl`, an input of the post-route repair, which was not run again.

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
| `make flow-routed` | the flow on to scan chains, clock tree, global and detailed routing, extraction, post-route repair and its route, the resize of its weak repeaters, fill and GDS (`FINAL_FROM=eco` leaves out the resize, `FINAL_FROM=droute` the repair too) |
| `make flow-eco-gds` | the production revision `lra_eco` from `lra`'s final database, to GDS |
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
