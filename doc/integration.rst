Link reassembler integration notes
==================================

``lra`` is a hard block in sky130hd that you place in the chip as one macro. It holds about 43,000 standard cells
and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and runs on one clock, ``clk``, at 80.16 MHz (12.475 ns).
The deserializer neighbor drives its ten links on the west edge, the trigger-algorithm neighbor takes its
320-bit output on the east edge, and the clock, the strobes, the reset and the scan ports are on the south edge.
The interface specification defines what the block does at its ports, cycle by cycle. These notes give what you
need to place, connect, time and power it.

The block comes in two revisions with the same outline, pins and function. ``lra`` is the engineering revision,
built to the base limits. ``lra_eco`` is the production revision, made from the routed ``lra`` database by a
script that repairs hold with 60 ps of uncertainty and transition to 1.0 ns. Both describe one cell named
``lra``, so you read the views of one revision at a time.

The engineering revision ``lra`` is signed off: SIGNOFF PASS in the release 1.0 run at commit ca6e553 (run
record "Release 1.0"), whose ``lra`` database is the mend run's byte for byte (run record "Mending the routed
database"). The production revision ``lra_eco`` is not: in the release 1.0 run it misses only the 1.0 ns
transition limit (393 pins at ss). The release 1.0 run gave the mend run's figures for ``lra`` and the setup
run's for ``lra_eco`` (run record "Meeting the production revision's setup by sizing") but for the rows that
name release 1.0, since its ``lra_eco`` adds the keep round (run record "Sizing drivers on their routed
wires"). The measured figures stand once, in the table of section Measured figures.

Outline and pins
----------------

The die is a rectangle of about 1.4 to 1 with its lower left corner at the origin. Its size and its standard-cell
rows are given in the table of section Measured figures. The macros stand inside the core in three rows, as the
plan describes in section Floorplan, and nothing of the parent may enter the outline. The LEF abstract, a macro
named ``lra``, blocks every layer from li1 to met5 over the block, so no parent wire can cross it.

Signal pins are 0.3 um wide and 2.0 um long, on the die edge and centred on a routing track of their layer. The
positions below are those of the closing run's outline (the same as ``route-4``'s), as the pin stage (``flow/pins.tcl``) derives them from the
core. A position is the lower edge of a side pin or the left edge of a south pin, in um from the die origin.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 8 32

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Positions
   * - west
     - met3
     - one group per link, link 0 at the north, each group north to south ``link_valid[i]``, ``link_first[i]``,
       then ``link_data[32i]`` to ``link_data[32i+31]``
     - 340
     - groups 229.6 um apart, pins 5.44 um apart inside a group, from y = 2,284.31 (``link_valid[0]``) to
       y = 38.27 (``link_data[319]``)
   * - east
     - met3
     - ``out_data[0]`` to ``out_data[319]``, then ``out_valid``, ``out_first``, ``out_last`` and ``out_readback``,
       north to south
     - 324
     - 6.80 or 7.48 um apart, from y = 2,305.39 to y = 17.19
   * - south
     - met2
     - ``rst_n``, ``bx_strobe``, ``clk``, ``orbit_strobe`` and ``scan_en``, west to east
     - 5
     - 10 um apart, with ``clk`` at the die centre (x = 1,621.58)
   * - south
     - met2
     - ``scan_in[i]`` and ``scan_out[i]`` of chain i, chain 0 at the west
     - 20
     - ``scan_in[i]`` at x = 156.94 + 324.31 i and ``scan_out[i]`` 10.12 um east of it

Each link's group lies in front of its receiver, and the output bits stand in bit order, so both buses can run
straight to their neighbors without crossing.

Clock and port timing
---------------------

The block has one clock and no asynchronous crossing. It is timed in two modes:

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 12.475 ns
     - held low
     - normal operation and scan capture
   * - ``shift``
     - 50 ns
     - free
     - shifting the scan chains at 20 MHz, and the switch of ``scan_en`` between shift and capture

Every input is registered at its pin and every output comes straight from a register, so each port path is one
register and the wire to its pin. The port budgets are part of the specification, and the table gives them for
``func``. In ``shift`` every port gets 20 ns for input and output delay. ``scan_en`` is timed in ``shift`` only,
with its 20 ns input budget and 0 ns of minimum delay at ss and ff, because ``func`` holds it low.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 14 20

   * - Ports
     - Outside the block
     - Maximum delay
     - Minimum delay
     - Left to the block at ss
   * - ``link_data``, ``link_valid``, ``link_first``
     - deserializer neighbor, clock to the west pins
     - 5.0 ns input
     - 0 ns
     - 7.105 ns
   * - ``bx_strobe``, ``orbit_strobe``, ``rst_n``
     - strobe and reset source, clock to the south pins
     - 6.2 ns input
     - 0 ns
     - 5.905 ns
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_last``, ``out_readback``
     - trigger-algorithm neighbor, east pins to its capture register with its setup
     - 5.6 ns output
     - 0 ns
     - 6.505 ns
   * - ``scan_in``
     - tester
     - 6.2 ns input
     - 0 ns
     - 5.905 ns
   * - ``scan_out``
     - tester
     - 5.6 ns output
     - 0 ns
     - 6.505 ns

The block's share is the period less the outside delay and the 0.37 ns setup uncertainty. The budgets count from
the mean clock arrival at the block's registers. The SDC takes each port delay against the register clock pin
nearest that mean, which the handed-off SDC names by its pin with ``-reference_pin``. You must therefore clock the
neighbors' port registers so that their clock arrives when the block's registers see theirs, which is the
block's mean insertion delay after the edge at the ``clk`` pin, at ss and at ff. The neighbors' budgets assume that
this insertion delay is at most 3.5 ns at ss. The sign-off holds every port register within 300 ps of the mean,
or 500 ps where a macro is on the path.

The minimum delays of 0 ns mean that a neighbor may change its outputs at the mean clock edge, and that the block
may change its own outputs there too. The block's hold analysis allows only 40 ps of hold uncertainty (60 ps in
``lra_eco``), so any skew between a neighbor's clock and the block's mean arrival must be covered by data delay
on the parent's side.

The block was timed with a ``sky130_fd_sc_hd__buf_4`` driving every input, ``clk`` included, and a 10 fF load on
every output. A weaker driver, a longer wire or a heavier load in the parent comes out of the neighbor's budget.
A slower edge at ``clk`` also adds to the insertion delay.

Reset
-----

``rst_n`` is synchronous and active low. It is registered twice beside its pin and then buffered to every
flip-flop that it clears, so ``clk`` must run while it is low. Its minimum length is 16 cycles of ``clk``
(199.6 ns). The interface specification, section Reset and alignment, gives the cycle in which the ports stop and
start accepting transfers and what the reset clears. Note that the SRAM contents survive a reset, and that the
block releases no event until the first ``orbit_strobe`` after the reset.

Scan
----

Every flip-flop is a scan flop (``sdfxtp``), and they form ten chains. The flops are sorted west to east and cut
into ten vertical stripes of equal count, so the chains are balanced to within one flop. Chain i runs from
``scan_in[i]`` north through the west half of its stripe and back south through the east half to
``scan_out[i]``, and both pins have a ``buf_4`` port buffer beside them. The chain lengths are given in section
Measured figures, and the flow writes the order of every chain to ``scan_chains.txt`` in its output folder,
one line a chain with its number, its length and its flops from ``scan_in`` to ``scan_out``.

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate through two levels
of buffers. While it is high, every clock gate is open and every flop shifts on ``clk``. One load of the longest
chain takes 963 cycles, which is about 48 us at 20 MHz. Capture uses ``func`` with ``scan_en`` low. You must hold
``scan_en`` low in normal operation, because it also opens every clock gate.

Power
-----

The supply nets are ``VPWR`` and ``VGND``. Their pins are squares of 1.6 um on met5 at both ends of the met5
straps, at x = 0 and x = 3,241.48 um. ``VGND`` pins stand at y = 26.8 + 28 k um (k = 0 to 81) and ``VPWR`` pins at
y = 40.8 + 28 k um (k = 0 to 80). You connect them to the parent's met5 straps, which abut at the west and east
edges. The sign-off feeds the grid over every one of these pins, so a parent that joins only one edge, or only
some straps, will see a larger drop than the figure below.

Inside the block, met1 rails under the rows join met4 straps (1.6 um, one of each net every 33.12 um) and met5
straps (1.6 um, one of each net every 28 um). The met4 straps stop at the macro halos, and the met5 straps run
over the whole core, macros included. Each macro's ``vccd1`` and ``vssd1`` strips are joined to every met5 strap
that crosses them. Signals use met1 to met4 only.

The static drop is held to 3% of 1.8 V (54 mV) on each rail, measured from the block's pins. Because the block
is flat, the whole budget was given to it, and the parent's own drop up to those pins adds to it. The
chip team must share the 3% out between the parent and the block before the block is signed off against its part.

The power figure in section Measured figures comes from the sign-off's power check on the bench's sustained
workload at 12.475 ns, at the typical corner. The SRAM's only power data is typical, and the sign-off adds the
specification's 8 mW a macro on top of the macro's own power from its view (4.48 mW on this workload), so
each macro counts as about 12.5 mW, and every power and drop figure that includes the macros is an estimate.

Hand-off views
--------------

``make flow-handoff`` builds ``lra`` to GDS, writes its views and collects them in
``build/flow/lra/handoff/lra``. ``make flow-handoff-eco`` does the same for ``lra_eco`` in
``build/flow/lra/handoff/lra_eco``, from the database that the ECO script writes in ``build/flow/lra/eco``. Each
target first writes each mode's SDC with every value resolved and nothing sourced, checks that every file is
present and that no handed-off SDC sources a file, names a variable or an installed path, and stops otherwise.
It then holds the handed-off abstract to the GDS and the DEF (``make check-abstract``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - View
     - Files in the revision's folder
     - Corner
     - Mode
   * - layout
     - ``REV.gds``
     - any
     - any
   * - abstract
     - ``REV.lef``
     - any
     - any
   * - netlist
     - ``REV.v``, without fill and tap cells
     - any
     - any
   * - timing model
     - ``REV_ss.lib``, ``REV_tt.lib``, ``REV_ff.lib``
     - ``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - ``func`` only
   * - parasitics
     - ``REV_ss.spef``, ``REV_tt.spef``, ``REV_ff.spef``
     - maximum, nominal and minimum RC, with the cells of the same corner
     - any
   * - constraints
     - ``lra_func.sdc`` and ``lra_shift.sdc`` (``lra_eco_func.sdc`` and ``lra_eco_shift.sdc`` for ``lra_eco``),
       written by OpenSTA from the revision's netlist and parasitics
     - any
     - one file a mode
   * - ECO script
     - ``lra_eco.tcl`` with the flow scripts that its route and its mend, setup and keep rounds run
       (``held_route.py``, ``held_merge.tcl``, ``rc.tcl``, ``mend.tcl``, ``keep.tcl``, ``sizing.tcl`` and the
       procedures that they source; ``lra_eco`` only)
     - any
     - any

``REV`` stands for ``lra`` or ``lra_eco``. Each timing model is written in an OpenROAD session that loads only its
own corner, because a session with several corners loaded mixes their delays in the model. It is written from a
copy of the ``func`` constraints without port drivers and loads, because the parent supplies its own, and with
the built clock tree propagated, so its arcs count from the ``clk`` pin. The SDC files in the folder keep the
drivers and loads with which the block was signed off, and each names the one register clock pin that it takes
as the mean-arrival reference over the three corners; a session of one corner alone may pick another pin, which
moves a port path's slack by a few picoseconds (under 6 ps on release 1.0). There is no timing
model for ``shift``. To time scan shift in the parent you read the netlist with its parasitics and
``lra_shift.sdc``.

SRAM timing view
----------------

The kit ships one timing view of the SRAM, at 1.8 V and 25 C. The flow uses it at every corner with a derate of
10% on the macro arcs, twice the 5% of the cells. No boundary arc of the block's timing models passes through a
macro, because every port is registered, so what rests on this view lies inside the block:

- setup and hold at every macro input and on every read path to the lane registers, at ss and at ff
- the setup and hold slack figures of every run, which are therefore estimates
- the macros' clock pin load in the tree, and with it part of the insertion delay.

The view's delay and constraint tables stop at an input transition of 0.04 ns, and it limits ``addr0``, ``addr1``
and ``wmask0`` to that value, which no sky130hd cell meets at ss. The flow therefore reads a run-time copy of the
view that holds every SRAM input to 0.5 ns instead. Every SRAM arc with an input transition between 0.04 ns and
0.5 ns is extrapolated from the table, and that applies to nearly every macro pin. OpenSTA cannot hold one pin to
0.5 ns from the SDC, so the sign-off holds the address and mask pins only to the block's 1.5 ns (1.0 ns in
``lra_eco``). The project's own check (``make own-sram-slew``) measures the transition at every SRAM input against
0.5 ns. In the closing run it read 0.480 ns at worst; in the release run, whose post-route repair routed every
signal net again, it read 1.565 ns at ``addr1[0]`` of bank 6 on ``lra``, with 8 pins over 0.5 ns; in the resize
run 0.556 ns at ``din0[6]`` of bank 6 on ``lra`` (one pin over) and 0.486 ns on ``lra_eco``; in the mend run,
after the mend stage buffered ``din0[6]`` beside its pin, 0.456 ns on ``lra`` and 0.485 ns on ``lra_eco``.

Measured figures
----------------

Runs are named as in the run table. The mend run is recorded in run record "Mending the routed database", the
setup run (``lra_eco`` only) in "Meeting the production revision's setup by sizing", the resize run in "Repeaters sized without wires", the release run in "Release run", the closing run in "Closing flow", the release 1.0 run in "Release 1.0". Figures marked as estimates rest on the typical-only SRAM view or on the 8 mW macro power.

.. list-table::
   :header-rows: 1
   :widths: 28 16 36 20

   * - Figure
     - Target
     - Value
     - Run
   * - die
     - 1.4 to 1
     - 3,243.08 um by 2,322.40 um (7.532 mm2)
     - release
   * - standard-cell rows
     -
     - 3,218.6 um by 2,295.7 um from (12.42, 13.60) um
     - release
   * - standard-cell area without taps and fill
     -
     - 632,284 um2 (``lra``), 637,902 um2 (``lra_eco``)
     - mend; release 1.0
   * - clock insertion delay at ss, extracted wires, earliest to latest register
     - 3.5 ns
     - 2.01 to 3.24 ns (latest ``g_link[8].u_rx.u_buffer.words[245]_reg``) on ``lra``; the same tree, up to
       3.24 ns on ``lra`` in the mend run and 3.32 ns on ``lra_eco`` in the setup run
     - release; mend; setup
   * - clock insertion delay at ff, extracted wires, earliest to latest register
     -
     - 0.75 to 1.16 ns (release); up to 1.17 ns on ``lra`` in the mend run and 1.18 ns on ``lra_eco`` in the
       release 1.0 run
     - release, mend, release 1.0
   * - port registers from the mean arrival
     - 300 ps, 500 ps with a macro on the path
     - within the limits (sign-off ``clocks`` passed on both revisions), 348 ps at most on ``lra``, 361 ps
       on ``lra_eco`` (mend run; its tree and registers are unchanged in the setup run)
     - mend
   * - setup slack at ss, estimate
     - 0 ns or more
     - +0.090 ns (``lra``), +0.130 ns (``lra_eco``)
     - mend; setup
   * - hold slack at ff, estimate
     - 0 ns or more
     - +0.042 ns (``lra``), +0.032 ns at 60 ps of uncertainty (``lra_eco``)
     - mend; setup
   * - pins over the transition and capacitance limits at ss
     - none
     - none at 1.5 ns (``lra``), 393 and none at 1.0 ns (``lra_eco``)
     - mend; release 1.0
   * - scan flops and chain lengths
     - ten chains within one flop
     - 9,625 flops, 963 in chains 0 to 4 and 962 in chains 5 to 9, every chain shifted in simulation
     - closing
   * - supply pin shapes
     -
     - 162 ``VPWR`` and 164 ``VGND``
     - ``route-4``
   * - power on the sustained workload, estimate
     -
     - 239.9 mW (``lra``), 240.3 mW (``lra_eco``), 124.8 mW of it in the macros
     - mend; setup
   * - static drop on each rail, estimate
     - 3% (54 mV)
     - 0.64% (11.5 mV) on both revisions
     - mend
   * - static drop on each rail on the earlier floorplan, estimate
     - 3% (54 mV)
     - 1.87% (33.6 mV) on ``VPWR``, 1.83% on ``VGND``
     - ``route-2``

Open items
----------

Neither revision on main is signed off. Main's ``lra`` fails routing, LVS and DRC on items that the mend
rounds' routes leave east of the middle macro row, and the project's own clock insertion check at 3.550 ns at
ss against 3.5 ns (run record "Diodes counted as diffusion"); ``lra_eco`` has not been built on main's present
flow. These items stand between the revisions and sign-off, or affect you as the block's user:

- ``lra_eco`` misses transition: 393 pins between 1.0 and 1.34 ns at ss (release 1.0 run). Setup, hold,
  routing, DRC, LVS and antenna pass. Its views are built but not signed off. Closing rounds on its extracted
  wires (run record "Closing the production revision on its extracted wires") left 55 slew pins, most of them
  driven from inside the congested region east of the middle macro row, but their routes left 4 shorts, and a
  round that sized the drivers in place left 303 router markers (run record "Meeting the production
  revision's setup by sizing"), so the handed-off ``lra_eco`` is the keep round's: the setup run's, with 11
  drivers sized where the stronger master fits the routed wires and no wire changed (run record "Sizing
  drivers on their routed wires").
- Antenna ratios: release 1.0 and every build before commit 8cd8ba8 were repaired and checked by
  ``check_antennas`` on the kit's cell LEF, which gives the diode's pin a gate area of 0.4347 um2, so that a
  diode lowered a net's ratio as if it were a gate. Measured on the GDS of ``lra`` at commit 7cc28b1 with a
  diode counted as diffusion alone, 124 nets stood over the ratio, the worst at 10,985 on met3 against 3,304.
  The flow now reads a run-time copy of the cell LEF without those gate areas, and the project's own antenna
  check (``make own-antenna``) judges every layer on the drawn wires; release 1.0's layouts have not been
  measured so, and should be taken as failing.
- The release 1.0 run ran in one build folder that began empty, but as three commands, since the flow from
  empty takes about 8 hours (run record "Release 1.0").
- The static drop share between the parent and the block has not been agreed.
- The sign-off adds 8 mW a macro on top of the SRAM view's own power, so the power figure counts each macro at
  about 12.5 mW; logic and clock take about 115 mW against the plan's 40 mW.
- The chain order file is not part of the hand-off folders. You take it from the flow's output folder.
- The handed-off SDC uses OpenSTA's ``-reference_pin`` on its port delays, which is not in standard SDC, and
  names the SRAM's run-time timing view in its derate.
