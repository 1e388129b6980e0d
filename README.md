# Giessen-LRA link reassembler

`lra` is the time-multiplexed link reassembler of a layer-2 trigger concentrator ASIC. It takes event slices
from ten links, keeps each slice in a slot of its link's 512x32 SRAM, and releases one complete event every
eight cycles (10.02 million events a second) to the trigger-algorithm neighbor. It runs on one clock at
80.16 MHz and is implemented flat in sky130hd with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

## Status

The design is **not signed off**. The RTL is frozen at commit 1ccf84e: from then on an RTL change needs a
reason from a report, a review or a failing test, stated in its commit, and CI runs coverage with every
landing. The macros stand unturned in three rows with a hand-built clock tree. The detailed route of that
floorplan (`route-4`, rounds 0 to 20) ends with 192 router markers, all in one patch of about 220 by 80 um east
of the middle macro row, and it was streamed to GDS and signed off whole without the post-route repair: every
check has a figure, 23 pass, and routing, antenna, drc, lvs, slack and electrical miss, each with a row in
`signoff/pending`; the run was recorded in `runs/signoff.csv`. Setup misses by 3.84 ns at ss on nets that routing made long, which the post-route repair
stage (`flow/eco.tcl`) is built to mend; on `route-4` that stage repaired the netlist but its route stopped
(DRT-0206), so the flow finishes from the detailed route. The figures below come from the code of commit
3bf285f unless their run says otherwise (runs table in `runs/runs.rst`).

![Routed layout](runs/lra_routed.png)

The picture shows the cells of the routed database of run `route-4` (taps and fill left out): receivers in red,
writers in light red, lanes and position map in blue, framer and monitor in green, scoreboard in purple,
release in orange, other logic and the clock tree in grey, SRAM macros in light grey.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Events | one every 8 cycles | 8.000 cycles an event | sign-off `bench` (`route-4` run) |
| Release to first beat | at most 6 cycles | 5 cycles | sign-off `bench` (`route-4` run) |
| Bench runs | all pass | 15 of 15 items; gate-level 24 of 24 on the synthesized and the final netlist | sign-off `bench`, `gatesim` (`route-4` run) |
| Coverage | 90% of lines and branches | passed | sign-off `coverage` (`route-4` run) |
| Mutants | 26 of 30, 14 of 20 in control | passed | sign-off `mutants` (`route-4` run) |
| Cells | about 36,000 (corrected to about 43,000) | 42,995 at EB_DEPTH 8 | `synth-eb-depth` |
| Utilization | 46% | 46.05% at the floorplan, 47.01% after repair | `place-6` |
| Outline | 1.4:1 | 1.402:1 | `place-6` |
| Clock insertion delay at ss | at most 3.5 ns | 3.51 ns at the latest register on the extracted wires (own check); 1.33 ns at ff | `route-4` |
| Port registers and clock-pin slew | within the sign-off's limits | pass | sign-off `clocks` (`route-4` run) |
| Global-route overflow | none | 25, in the SRAM pin tiles | `route-3` |
| Detailed routing | clean | 192 router markers, one patch; sign-off `routing`: 173 spacing, 18 met1 shorts, 8 shorts between nets | `route-4` |
| DRC, LVS | clean | DRC: m1.2 145 and m2.2 2 (same patch), npc.2 15 across the die; LVS: 6 shorts (same patch); SRAM macros as black boxes | `route-4` |
| Antennas | none over the ratio | 135 nets (worst 596.42 against 400) | `route-4` |
| Routed setup and hold | not negative | setup -3.842 ns at ss (99 endpoints); hold -0.047 ns at ff (25), -0.003 ns at tt (1) | `route-4` |
| Max transition and capacitance | 1.5 ns (ECO 1.0 ns) | 3,830 slew and 300 capacitance pins at ss | `route-4` |
| Static IR drop | 3% a rail | pass | sign-off `ir` (`route-4` run) |
| Hold buffers | under 8% of cell area | 0.33% (201 cells) | own check on `route-4` |

Open items:

- The post-route repair stage: after its netlist repair (setup -0.647 ns and hold +0.027 ns on its estimate), the
  router's rounds 0 to 2 on the routed database left 736,928 markers and 9,518 nets unconnected, and it stopped
  with DRT-0206. Until that is mended the setup, hold, slew and capacitance misses of `route-4` stand.
- The router's patch east of the middle macro row (192 markers, 6 LVS shorts): its cause has not been read.
- The router stops with DRT-1010 when it reads back some of its own wires; the flow drops the wires of every net
  with an extended end point before routing a routed database again (`flow/reroute.tcl`), which reroutes about
  1,600 nets, most at SRAM faces. This is a workaround for a fault of the router, not a fix.
- Antenna repair after detailed routing is off (each round is one more route on the routed database); the
  repair at global routing leaves 135 nets over the ratio.
- The global route keeps 25 overflows where macro faces cut routing tiles.
- Clock insertion reaches 3.51 ns at ss against 3.5 ns on the unrepaired route.
- The 15 npc.2 faults across the die: their cause has not been read, although the flow pads `conb_1` tie
  cells before each legalisation.
- `make signoff` has not been run end to end from a clean checkout; its stages were run one by one.
- Repair toward 1.0 ns of transition, for the ECO revision, has not been tried on the new floorplan.
- The SDC cannot hold a pin to 0.5 ns (OpenSTA takes `set_max_transition` on ports, clocks and the design only),
  so the SRAM inputs are held to 0.5 ns only by the flow's run-time copy of the SRAM view, and sign-off holds
  the listed SRAM address and mask pins to the SDC's 1.5 ns.
- Placement does not follow the plan's regions: fences per unit stopped global placement (GPL-0304).
- The locked limits give a planned size of 72,000 cells, twice the requirements' 36,000, so the sign-off size
  bar is looser than the specification's. That row stays in `signoff/pending`.
- Bench helper code is repeated in `tb/lra_tb.sv`, `tb/four_state_tb.sv` and `tb/scan_shift_tb.sv`, and the
  prologue of `flow/eco.tcl` repeats that of `flow/groute.tcl`.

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
| `make flow-routed` | the flow on to scan chains, clock tree, global and detailed routing and GDS (`FINAL_FROM=eco` adds the post-route repair stage, which stops in its route) |
| `make signoff` | rebuilds the flow to GDS and its hand-off views, runs the whole sign-off, then the project's own checks (`SIGNOFF_ARGS=--record` to record the run) |
| `make own-checks` | the project's own checks: four-state and scan shift simulations, clock insertion, hold buffers, floorplan |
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
