# Giessen-LRA link reassembler

`lra` is the time-multiplexed link reassembler of a layer-2 trigger concentrator ASIC. It takes event slices
from ten links, keeps each slice in a slot of its link's 512x32 SRAM, and releases one complete event every
eight cycles (10.02 million events a second) to the trigger-algorithm neighbor. It runs on one clock at
80.16 MHz and is implemented flat in sky130hd with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

## Status

The design is **not signed off**. The RTL is frozen at commit 1ccf84e. The block ships in two revisions from one
routed database: the engineering revision `lra` at the base limits, and the production revision `lra_eco`,
which a script (`eco/lra_eco.tcl`) makes from `lra`'s final database with 60 ps of hold uncertainty and a
1.0 ns transition limit. The figures below come from the release run (record "Release run" in `runs/`): its
build was started empty at commit 26c1f46 and ran through the detailed route and its extraction, whose stages
have the same content at every later commit; the post-route repair and its route ran at commit 765e792, and
the fill, views and `lra`'s sign-off (with `--record`) at commit 77ba550, where `lra_eco`'s repair and route
were started too. Runs table in `runs/runs.rst`.

The release run's verdicts:

    SIGNOFF OPEN lra (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    lra_eco: its held route was still running when these figures were taken, so it was not signed off in this run

The project's own checks on `lra` passed except SRAM input slew (1.565 ns at ss against 0.5 ns): scan shift
through all ten chains, the four-state simulation, clock insertion (3.24 ns at ss), hold-buffer share,
floorplan, each with its self-test. The own checks on `lra_eco` were not run in this run. Nothing is signed
off, and `signoff run --release` was not run.

![Routed layout](runs/lra_routed.png)

The picture shows the cells of the release run's final `lra` database (taps, diodes and fill left out):
receivers in red, writers in light red, lanes and position map in blue, framer and monitor in green,
scoreboard in purple, release in orange, other logic and the clock tree in grey, SRAM macros in light grey.

| Target | Specification | `lra` | `lra_eco` |
|---|---|---|---|
| Events | one every 8 cycles | 8.000 cycles an event | not run |
| Release to first beat | at most 6 cycles | 5 cycles | not run |
| Bench runs | all pass | 15 of 15; gate-level 24 of 24 | not run |
| Coverage, mutants | 90% of lines and branches; mutants caught | 99.6%, 99.5%; 100% | not run |
| Cells | about 36,000 (corrected to about 43,000) | 42,905 synthesized; 63,388 placed | same netlist before the ECO |
| Outline | 1.4:1, 7.456 to 7.607 mm2 (goal) | 3,243.08 by 2,322.40 um, 7.532 mm2 (goal passes) | same outline |
| Global-route overflow | none | 0 | (base route) |
| Detailed routing | clean | 15 markers (8 met1 spacing, 7 met1 shorts) | route not finished; pass 1 ended at 1,435 router markers |
| DRC | clean | m1.2 6; SRAMs as black boxes | not run |
| LVS | clean | 4 shorts, each a signal net against a clock net | not run |
| Antennas | none over the ratio | 24 nets | not run |
| Setup at ss | not negative | -0.464 ns (14 endpoints) | not run |
| Hold at ss, tt, ff | not negative | +0.227, +0.097, +0.041 ns | not run |
| Max transition and capacitance | 1.5 ns (`lra_eco` 1.0 ns) | 161 slew and 22 capacitance pins at ss | not run |
| Clock insertion at ss (own check) | at most 3.5 ns | 3.24 ns; 1.16 ns at ff | tree unchanged by the script; not measured |
| Port registers and clock-pin slew | within the sign-off's limits | pass | not run |
| Static IR drop | 3% a rail | 0.64% (11.5 mV) | not run |
| Power on the workload | estimate | 239.8 mW | not run |
| Hold buffers (own check) | under 8% of cell area | 0.68% (428 cells) | not run |
| SRAM input slew at ss (own check) | at most 0.5 ns | 1.565 ns (8 pins over) | not run |
| Scan shift, four-state (own checks) | every chain, no unknown output | pass, pass | not run |
| ECO changes (own check) | at most 3% | | 145 added, 132 resized (the script's count; the own check not run) |
| Clock tree, macros, registers unmoved | ECO keeps them | | not run |

All figures are from the release run. The SRAM view has one typical corner, and its input-slew tables stop at
0.04 ns, so SRAM timing at every corner and at the measured input slews is extrapolated.

Open items:

- Routing again on a routed database does not converge on this design. A route of only the changed nets with
  every other net held as fixed wiring left hundreds of markers east of the middle macro row, so `lra`'s
  post-route repair routes every signal net again around its held clock tree (2 h 48 min with an antenna
  round). That route left 15 markers and 4 shorts against held clock wires, 24 antenna nets, and lost 0.28 ns
  of setup and lengthened SRAM address nets against the kept route, which the repair before it had sized
  for. The closing run's detailed route, kept without repair, had one short but failed hold, npc.2 and clock
  insertion (record "Closing flow").
- `lra`'s setup misses by 0.464 ns at ss on the receivers' input registers, 161 pins at ss are over 1.5 ns, and
  8 SRAM address pins are over 0.5 ns, all on nets of the second route.
- `lra_eco`'s held route of its 610 changed nets did not converge: pass 1 ended at 1,435 router markers and pass 2, with 4,789 nets freed near them, was still in its antenna round when the release figures were taken. Its sign-off and own checks were not run in the release run; the closing run's `lra_eco` figures (record "Closing flow") rest on a different base.
- The placement stages pad only `conb_1`; `and2_0` needs the same padding (npc.2), which the post-route repair
  now applies by moving one cell of each such pair. The SRAM read registers lie 0.6 to 1.2 mm from the read
  pins, against the plan, which costs setup and about 14 mW of repair buffers on the read data.
- The sign-off's lock check ran from a clone outside the project folder and compared nothing (N/A).
- Placement does not follow the plan's regions: fences per unit stopped global placement (GPL-0304).
- The handed-off SDC sources the sign-off's `sdc.tcl` by its installed path, which the parent team needs too.
- Power is 239.8 mW against the plan's estimate of 120 mW. The sign-off adds the specification's 8 mW a
  macro on top of the macro's own 4.48 mW from its view (124.8 mW for the ten), and logic and clock take
  115 mW against the plan's 40 mW: clock tree 29.4 mW, registers 32.4 mW, repair buffers about 36 mW
  (closing run's split; the figures of this run differ by under 1 mW in total).
- Repeated code: `flow/held_merge.tcl` repeats the supply connection rules of `flow/pdn.tcl`, and
  `flow/rounds.tcl` still sets two settings of the earlier post-route route that no stage reads. Both
  `flow/pdn.tcl` and `flow/rounds.tcl` are inputs of the stages up to the detailed route, which were not run
  again in the release run.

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
| `make flow-routed` | the flow on to scan chains, clock tree, global and detailed routing, extraction, post-route repair and its route, fill and GDS (`FINAL_FROM=droute` leaves out the repair) |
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
