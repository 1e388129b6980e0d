Link reassembler plan
=====================

The link reassembler ``lra`` collects event slices from ten time-multiplexed links and sends one complete
event every eight cycles to the trigger-algorithm neighbor. It runs on one clock, ``clk``, at 80.16 MHz
(12.475 ns), which is twice the bunch clock. Four boards share the crossings, so the block sees every fourth
crossing and each link brings one eight-word slice every eight cycles. One event every eight cycles is
10.02 million events a second.

The block is built flat in sky130hd as one level, whose top module is ``lra``, and it contains ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Because the design has no hierarchy, no flat-timing script across
levels is needed, and the whole static IR budget belongs to this one level. The hold and transition ECO
revision is signed off as ``lra_eco`` on the routed ``lra`` database.

The ports, frames, registers and the outcome of every conflict are defined in the interface specification,
which this plan follows. Figures marked as estimates rest on hand calculation, on the netlist before scan,
repair and the clock tree, or on the typical-only SRAM view. The run records replace them as the runs come in.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 56 16

   * - Unit
     - Instances
     - Function
     - Cells (estimate)
   * - ``lra_link_rx``
     - 10
     - input registers, frame parse, length and CRC-32 checks, window and duplicate checks, desynchronized status, elastic buffer (``lra_elastic_buffer``) of ``EB_DEPTH`` words and its pop control
     - 12,500
   * - ``lra_bank_writer``
     - 10
     - bank-side write register beside the macro's write pins, cancel on release, scoreboard set
     - 700
   * - ``lra_slice_bank``
     - 10
     - wrapper of one SRAM macro, port 0 write only, port 1 read only
     - macro
   * - ``lra_scoreboard``
     - 1
     - 10 x 64 valid flip-flops, set by the writers and cleared by release
     - 2,000
   * - ``lra_release``
     - 1
     - crossing counter, release scheduler, read sequencer, settings snapshot
     - 600
   * - ``lra_merge_lane``
     - 10
     - read register at the bank's read pins, crossing compare, substitution
     - 1,200
   * - ``lra_position_map``
     - 1
     - 10 x 10 crossbar of 32-bit lanes and their mask bits
     - 1,500
   * - ``lra_framer``
     - 1
     - beat assembly, CRC-32 over 320 bits a cycle, output registers, readback insertion
     - 4,500
   * - ``lra_monitor``
     - 1
     - flags and counters
     - 3,800
   * - ``lra_config``
     - 1
     - configuration frame decode, shadow and active registers, readback request
     - 2,600
   * - ``lra_clock_gate``
     - 112
     - wrapper of ``sky130_fd_sc_hd__sdlclkp`` with its test enable on ``scan_en``
     - counted above
   * - Sum of the estimates
     -
     -
     - 29,400

The cell estimates were made when the units were planned, and they assumed about 9,500 flip-flops and 50
cells for each elastic-buffer word. The first synthesis (run record "First synthesis and the elastic-buffer
depth") replaced them. Its counts exclude the ten macros and are taken before scan, repair and the clock tree.

========  ======  ==========  ===========  ===============
EB_DEPTH  Cells   Flip-flops  Clock gates  Cell area (um2)
========  ======  ==========  ===========  ===============
16        48,732  12,235      192          494,700
8         42,995  9,625       112          420,400
========  ======  ==========  ===========  ===============

A buffer word costs about 72 cells on each link, so one step of depth moves the total by about 720 cells. The
receivers, the framer and the monitor are also larger than their estimates. ``EB_DEPTH`` may lie between 8 and
24 without changing the throughput, and it is set to 8, the value that comes nearest the planned 36,000 cells.
Even there the count is 19% above that figure, so the planned size in this specification is corrected to about
43,000 cells. No logic was added or removed to reach a size.

Write path
----------

Link words are registered at the west pins. The receiver checks the header at word 0, accumulates the CRC and
pushes every word into its elastic buffer. A frame is judged in its verdict cycle V (the interface
specification, section Link frames), and verdicts on one link are at least eight cycles apart. The pop control
sits in the receiver beside the buffer. It starts draining an accepted frame in V + 1 and never stalls, one word
a cycle, and it sends a write enable with each word. A depth of eight therefore sustains back-to-back frames,
because the buffer accepts a push in a cycle in which it is full and pops, and it never holds more than eight
words. A frame that is not accepted is dropped from the buffer without a write.

The write bus from the west strip to the bank's writer is registered at both ends, and the bank-side register
belongs to the writer.

========  ======================================================================================
Cycle     Stage
========  ======================================================================================
V         the trailer is in the input register, and the verdict rules decide
V + 1     word 0 is popped into the west-end bus register, and the slot is marked as claimed
V + 2     word 0 crosses the die on the write bus and is caught in the writer's bank-side register
V + 3     the bank-side register drives ``din0``, and the macro writes word 0 at the end of the cycle
V + 10    word 7 is written
V + 11    the scoreboard bit is set at the end of the cycle
========  ======================================================================================

The bank address is the slot (6 bits) followed by the word (3 bits). For rule 7 each receiver keeps one claim
bit per slot. It is set at the end of V + 1 for an accepted frame and cleared at the end of the release cycle
of that slot, and a frame whose slot is claimed is dropped as desynchronized whatever its crossing. The rule is
checked by slot and not by crossing, because after an early orbit strobe a frame of the new orbit can otherwise
claim a slot that an old frame still holds (section Protocol models).

The crossing travels with the frame in bits 11 to 0 of word 0, and the writer keeps it from word 0 until the
set. In cycle r - 1 the release scheduler sends a release notice with the released crossing to the writers.
Each writer compares the notice with the frame it is writing and with the frame waiting for its set. It also
compares word 0 on the bus with this notice and with the one before, because a frame whose verdict came one or
two cycles before the notice is still on its way from the receiver. A match stops the frame's remaining writes
at the bank-side register, drops its set and counts the frame as late. The cancel therefore reaches every
accepted frame of the released crossing whose bit is still clear in r - 1, wherever it is between its verdict
and its set. This includes the frame with verdict r - 12, whose set would land at the end of r - 1. A frame is
therefore stored in time for its event when its verdict is r - 13 or earlier, and any later accepted frame of
the crossing is counted late. A word written at the end of r - 1 still reaches its bank, and from cycle r on no
word of a cancelled frame is written.

Release path
------------

The release scheduler works one cycle ahead of the release. In the notice cycle r - 1 it sends the notice to
the writers, takes the slot's scoreboard row as the present mask and the receivers' desynchronized status, and
decides whether the release makes output. The release register then holds the slot, the expected crossing, the
present mask and a snapshot of the active settings, and the read sequencer broadcasts the read address of the
eight words to all ten banks, one word a cycle.

=========  =====================================================================================
Cycle      Stage
=========  =====================================================================================
r - 1      release notice to the writers, present mask and status taken, output decision, read
           address of word 0 loaded
r          release register, banks sample the address of word 0, scoreboard bits of the slot
           cleared at the end of the cycle
r + 1      read data valid after the falling edge, caught in the lane read register at the bank's
           read pins
r + 2      lane register with the crossing compare on word 0 and the substitution select
r + 3      position map register
r + 4      framer output register
r + 5      beat 0 on the pins
=========  =====================================================================================

Words 1 to 7 follow one a cycle. Release to the first beat is therefore five cycles, one inside the
specification's limit of six. The event keeps its settings snapshot from release until its last beat.

The next state of each scoreboard bit is computed in one cycle from its set, its clear and its present value.
With L in its legal range a set and a clear of one bit in one cycle belong to different crossings, because a
frame of the released crossing is cancelled before its set, so the set wins.

An early ``orbit_strobe`` sets the counter to 0 at the end of the orbit boundary B and registers an orbit clear
for cycle B + 1. At the end of B + 1 every scoreboard bit and every receiver's claim bit is cleared, and every
accepted frame of the old orbit that has not set its bit is cancelled and counted late, so a set due at that edge
does not land. The release that the early strobe itself
triggers is for crossing 3564 - L. Its present mask is taken in B + 1, before the clear, so it can hold bits of
the old orbit. This is harmless only because the crossing lies in the gap and the release makes no event. A frame
of the new orbit may then write a slot that the last release of the old orbit is still reading, each word at
least two cycles after its read, so that event is intact.

Settings and readback
---------------------

``lra_config`` decodes a configuration frame and writes all shadow fields together at the end of V + 1, and
the readback and clear commands act at the same edge. It also decides there whether the new shadow set is
legal, which needs L from 16 to 3564 - G and at most 232, and a map that names each of the ten links. Ten
positions that name all ten links form a permutation, so no range check on the map is needed.

At the end of the orbit boundary B a legal shadow set is copied to the active set, and an illegal one is kept
out and counted as rejected. A frame with verdict B - 2 is written at the end of B - 1 and copied at B, while
one with verdict B - 1 is written at the same edge as the copy and waits for the next boundary. The release
that the boundary's own ``bx_strobe`` triggers already uses the new set, because the scheduler computes its
crossing (3564 - L) and phase from the shadow values when the boundary will copy them. The first
``orbit_strobe`` after reset is the aligning boundary. It copies a legal shadow set, and it keeps out an
illegal one without counting it, because no counter moves before alignment.

The bound of 232 keeps a slot from being reused before its crossing is released, since the slots wrap after 59
board crossings (236 crossings) at the orbit wrap. With L at most 3564 - G, every release from the boundary
until the counter reaches L is for a gap crossing, so a change of settings at the boundary neither skips,
repeats nor invents an event.

A readback request is held from the edge that applies its frame. Because the output decision falls in the
notice cycle, the request is served by the first gap release with output whose release cycle is V + 3 or
later. The request is cleared when beat 0 enters the output register at the end of r + 4, so a request applied
at that edge or earlier is served by the frame already under way. Each beat shows the registers of the cycle
before it is on the pins.

Protocol models
---------------

The slot-ownership protocol of the verdict, the writers, the scoreboard and the release is model-checked with
rumur. You run both models with ``make model`` and the fault variants with ``make model-faults``. Neither is
part of CI, and a model that runs longer than 300 s fails.

Both models run at the smallest size at which requests collide: 2 links, 4 slots and 11 board crossings an
orbit, with the gap and the wrap scaled to match. The slots are reused at the orbit wrap after 3 board
crossings, so the latency bound scales to 2 board crossings, as 232 crossings (58 board crossings) does at full
size.

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - Model
     - Content
     - States
     - Time (2 threads)
   * - ``slot_messages``
     - Frames, writer steps, strobes and releases are messages, and a message that the state does not expect is an error.
     - 1,310,066
     - 31 s
   * - ``slot_pipeline``
     - The pipeline cycle by cycle: verdict with the window and duplicate rules, elastic-buffer pop, the two bus registers, the bank-side writer table, scoreboard, release notice in r - 1, cancel, present mask, clear, 8-word reads and the early-orbit clear.
     - 4,277,729
     - 63 s

The models check these properties:

- each slot of a link has at most one claim, and only the claiming frame writes it
- no set lands on a set bit, and no release clears a slot held by another crossing
- a present slice belongs to the event's crossing
- no accepted frame is lost without a count, so each is stored in time or counted late
- no bank address is written and read in one cycle, and after an early orbit strobe every write comes at least
  two cycles after the read of its address
- every stored slice is released within L
- events leave in order and once each
- no state is stuck (rumur's deadlock detection), and in the message model the block drains.

``make model-faults`` sets each rule back to a wrong form, and each variant must fail with its own message.

==========================================  ==============================================================
Variant                                     Expected failure
==========================================  ==============================================================
latency one board crossing above the bound  "write to a slot that a later release reads" (message model),
                                            "release clears a slot held by another crossing" (message model
                                            without early orbit strobes, and pipeline model)
rule 7 by crossing                          "slot claimed twice" (both models)
cancel only from r                          "accepted frame lost without a count" (pipeline model)
any write to a slot under read an error     "write to a slot under read" (both models), which shows that
                                            the write behind a read after an early orbit is reached
==========================================  ==============================================================

The models found the following in the earlier rules, and the interface specification now carries the rules
that followed from items a to d:

a. With L allowed up to 3564 - G, L could reach the slot reuse distance at the wrap. With G = 3300 and L = 256 a
   gap release cleared the bit of crossing 0. L is now at most 232.
b. The present mask and the cancel used different views of the scoreboard, so a frame with verdict r - 12 was
   neither delivered nor counted late. The cancel now uses the view of r - 1.
c. After an early orbit strobe a frame of the new orbit may write a slot that an old release still reads, two or
   more cycles after each read. The specification now says so in place of "never".
d. Rule 7 by crossing let a second claim on one slot through after an early orbit strobe. Rule 7 is now checked
   by slot.
e. The release that an early orbit strobe makes takes its present mask from B + 1, which can still hold bits of
   the old orbit. It is harmless only because it is a gap release, so nothing was changed.

Each counterexample became a bench case: item a in +test=settings, item b in +test=late_sweep, and items c and d
in +test=strobes.

Four points that the specification had left open were decided for the models, and the specification now states
them. The cancel covers a frame anywhere between its verdict and its set, so its crossing travels with it. The
notice reaches the writers in r - 1. The early-orbit clear also stops a set due at the end of B + 1. Verdicts on
one link are at least eight cycles apart, and the buffer pops from V + 1 without stalling.

The models leave out reset and alignment, readback, every settings change except a latency change in the
message model (so phase, gap start, enables and map), strobe spacing and strobe-error counting, counter values,
word-level parsing, CRC and length errors, buffer occupancy, the framer and the position map, phases other than
0 and latencies that are not multiples of 4. They run at 2 links, 4 slots and 11 board crossings an
orbit, not at the full 10 links, 64 slots and 891 board crossings. The pipeline model checks no liveness, and a
bounded check that every stored slice is released within L stands in for it.

Memories
--------

Each link has one ``sky130_sram_2kbyte_1rw1r_32x512_8`` of 512 words of 32 bits, which holds 64 slots of eight
words. Port 0 only writes (``web0`` low, ``wmask0`` tied high because whole words are written, ``dout0`` left
open). Port 1 only reads. The macro samples its inputs on the rising edge of its clock and drives ``dout1``
0.38 to 0.53 ns after the falling edge of ``clk1``. Its setup time is 0.103 ns and its hold time -0.056 ns on
the rising edge. These figures come from the only timing view that the kit ships, at 1.8 V and 25 C, so the
macro arcs get a 10% derate and every figure that rests on them is an estimate.

The macro's Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of transition, which no cell meets at
the slow corner, and its other inputs to the file's default of 0.5 ns. The flow reads a run-time copy of the view
that holds every macro input to 0.5 ns instead, and the project's own SRAM input slew check measures every macro
input but the clocks against 0.5 ns. The SDC sets a maximum transition of 1.5 ns on the design (1.0 ns in
``lra_eco``) and no pin limit. The sign-off holds ``addr0``, ``addr1`` and ``wmask0`` to that limit through their
macro-pin entry, which gives the 0.04 ns limit as its reason.

The SRAM contents are not reset. The scoreboard decides which slots hold valid slices.

Floorplan
---------

Outline
~~~~~~~

The die is 1.4 times as wide as it is high, and utilization is 46%, counted as standard cells (taps included)
plus macros over the core. With a tap cell 0.46 um wide every 28 um of row, which keeps every cell within 14 um
of a tap, taps take t = 0.46 / 28 = 1.64% of the core that the macros leave free. For a core area C, a scanned
cell area A and a macro area M, the utilization is (A + t (C - M) + M) / C = 0.46, so

    C = (A + (1 - t) M) / (0.46 - t) = (A + 0.984 M) / 0.4436

The macros take M = 10 x 683.1 um x 416.54 um = 2.845 mm2. Synthesis gives 420,400 um2 of standard cells at
``EB_DEPTH`` 8 before scan. The scan swap replaces each of the 9,625 ``dfxtp_1`` (20.02 um2) with an
``sdfxtp_1`` (26.28 um2), which adds 60,200 um2, and the two levels of scan-enable buffers add about
2,400 um2. That gives A = 0.483 mm2 (estimate), so the core is C = (0.483 + 2.799) / 0.4436 = 7.40 mm2, which
at 1.4 to 1 is 3,218 um by 2,299 um (estimate). The floorplan stage computes the final outline with this
formula from the netlist with the scan flops in place, and its figure replaces the estimate. Because the macros
take 38 of the 46 points, each 0.1 mm2 that repair and the clock tree add to the cells raises the placed
utilization by only 1.4 points.

At the current netlist the floorplan stage counts A = 484,246 um2 and M = 2,845,385 um2. In whole sites and
rows that gives a core of 3,219.1 um by 2,298.4 um and, with a margin of 12 um, a die of 3,243.1 um by
2,322.4 um. OpenROAD then moves the core's lower left corner onto the site and row grid at (12.42, 13.60), so
the rows cover 3,218.6 um by 2,295.7 um. The positions below are die coordinates.

Macro rows
~~~~~~~~~~

The ten banks stand in three rows in the macro's own orientation. The south row holds four banks and the middle
and north rows three each, west to east. The rows alternate between ``R0`` and its mirror image ``MX``, so each
channel between two rows faces one kind of data pin only.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 21 21

   * - Row
     - Banks, west to east
     - Orientation (OpenDB, DEF)
     - South face y (um)
     - South face toward
     - North face toward
   * - north
     - 0, 1, 2
     - ``R0``, ``N``
     - 1,702.72
     - write channel (``din0``)
     - north margin (``dout1``)
   * - middle
     - 3, 4, 5
     - ``MX``, ``FS``
     - 957.44
     - read channel (``dout1``)
     - write channel (``din0``)
   * - south
     - 6, 7, 8, 9
     - ``R0``, ``N``
     - 212.16
     - south margin (``din0``)
     - read channel (``dout1``)

The read channel between the south and middle rows therefore faces the read pins of seven banks, and the write
channel between the middle and north rows faces the write pins of six banks. The south margin faces the write
pins of banks 6 to 9 and the north margin the read pins of banks 0 to 2. Because link 0's pins are at the north
(section Pins), the pins of links 0 to 2 lie beside the north row, those of links 3 to 5 beside the middle row
and those of links 6 to 9 beside the south row.

The four-bank row stands at the south edge so that the wide part of the east strip, where the release, the
position map and the framer sit, lies beside the middle and north rows and touches both the read channel and
the north margin. With the four-bank row in the middle, the east strip was cut in two beside it, and the first
placement put the merge logic and the framer on both sides of that cut (section Channel widths).

The floorplan is sized from the core. The west strip is 180 um wide, the macros of a row stand 60 um apart, and
the outer margins are 200 um high. The two channels share the rest of the core height, so each is
(2,298.4 - 3 x 416.54 - 2 x 200) / 2 = 324.4 um high. The east strip takes the rest of the core width, which is
3,219.1 - 180 - 4 x 683.1 - 3 x 60 = 126.7 um beside the south row and 3,219.1 - 180 - 3 x 683.1 - 2 x 60 =
869.8 um beside the middle and north rows. The floorplan stage stops with an error when a channel is lower than
two thirds of an outer margin or the east strip beside the south row is narrower than 100 um. Every macro has a
halo of 8 um in which no cell is placed.

Each macro is then moved a short way onto the grids that matter to the router. Its west face goes to the nearest
edge of a global-routing tile (6.9 um, 15 met2 pitches), and because the macro is exactly 99 tiles wide, its
east face also lies on a tile edge. Its south face goes to a row boundary within three rows, chosen so that the
north face lies about 1 um above a tile edge. The tiles in front of every face then lie wholly or mostly outside
the macro and keep their routing capacity. The placed macros have their lower left corners at x = 193.2, 938.4,
1,676.7 and (south row only) 2,421.9 um and at the y of the table above, which moves the regions to these sizes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 27 38

   * - Region
     - Placed size
     - Macro pins that face it
     - Content
   * - West strip
     - 180.8 um wide
     - write controls of banks 0, 3 and 6
     - link input registers and the ten receivers, link 0 at the north
   * - Gaps in a row
     - 62.1, 55.2 and 62.1 um wide
     - read controls of the bank to the west, write controls of the bank to the east
     - the wires to those pins, wires between the channels, met4 straps of both supply nets
   * - East strip
     - 871.2 um wide beside the middle and north rows, 126.0 um beside the south row
     - read controls of banks 2, 5 and 9
     - position map, framer, monitor, configuration, release and scoreboard, output registers
   * - South margin
     - 198.6 um high
     - ``din0`` of banks 6 to 9
     - writers of banks 6 to 9, strobe and reset registers at the centre
   * - Read channel
     - 328.7 um high
     - ``dout1`` of banks 6 to 9 and 3 to 5
     - lanes of those seven banks, their read data on its way east
   * - Write channel
     - 328.7 um high
     - ``din0`` of banks 3 to 5 and 0 to 2
     - writers of those six banks, the ends of their write buses
   * - North margin
     - 190.0 um high
     - ``dout1`` of banks 0 to 2
     - lanes of banks 0 to 2, their read data on its way east

A writer sits in front of the west part of its bank's ``din0`` face, next to the write address and controls
(section Macro orientation and pins). Its write bus comes from the receiver in the west strip, runs north or
south in the strip and then east along the write channel or the south margin. A lane sits in front of its bank's
``dout1`` face, and the read data runs east along the read channel or the north margin into the wide part of
the east strip, where the position map is placed, without crossing a macro row. The release broadcasts the read
address from the east strip to both long faces of every bank, because the macro's read address pins lie at
both. Only the south margin lies beyond the narrow part of the east strip, and the release notice, the sets and
the cancels of its four writers pass through that part or through the gaps of the south row.

The channels are meant for their writers and lanes, and the placer must not fill them with other logic.
Fences for each unit stopped the global placer (run record "Placement runs"), so the placement stage steers it
in two ways instead. Before global placement, every register that a port or a bank's ``dout1`` pin feeds, and
every register that drives a port, directly or through one buffer, is placed 1 um inside the core edge or the
macro halo in front of its pin and held there. Global placement places the rest around them, and the registers
are freed again for legalization. Two partial blockages, which are removed once global placement ends, thin
out the places where earlier placements packed the most logic: the east strip beside the middle row with half
of each channel on either side, where global placement may fill at most 60% of the sites, and the gaps between
the middle row's macros, where it may fill 30%. The lane logic, the position map and the framer still sit in
the east strip, and the receivers spread from the west strip over the west halves of both channels.

The registers at the macro and port pins are held closer than their regions. Each lane read register must lie
within 60 um of its bank's ``dout1`` pin, because the read path has only half a cycle from the falling edge of
``clk1`` and its budget counts no more than the wire at the pins (section Budgets). Each input register and
output register must lie within 100 um of its port pin, which is the wire that the port budgets allow. Both
reaches are measured from the register's centre to the pin's centre in x plus y and are set in the flow
settings (``read_register_reach``, ``port_register_reach``). The floorplan check (``make check-floorplan``)
finds these registers by their connections and reports each bank, each link, the ``out_data`` bits and the
other ports as one group. It fails when a register lies beyond its reach or a group has no register.

Channel widths
~~~~~~~~~~~~~~

The macros block met1 to met4, so every bus runs in the channels, the margins and the strips. The widths follow
from the track counts. The technology LEF gives pitches of 0.34 um on met1 and 0.68 um on met3 (horizontal), and
0.46 um on met2 and 0.92 um on met4 (vertical). Half of each layer's tracks are counted for through wires,
because the cells' own pins, the local nets and the power straps need the rest. A horizontal cut therefore
offers (1/0.34 + 1/0.68) / 2 = 2.21 through tracks per um, and a vertical cut (1/0.46 + 1/0.92) / 2 = 1.63.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Place
     - Wires that cross it (estimate)
     - Minimum
     - Placed
   * - west end of the write channel
     - six write buses of about 45 wires each (data, address, enable and set), about 270 in all
     - 122 um
     - 328.7 um
   * - east end of the read channel
     - seven lane buses of about 35 wires each (data, present and mismatch) and the release's broadcasts to the lanes and banks (about 30), about 275 in all
     - 124 um
     - 328.7 um
   * - south margin
     - four write buses and the read address, about 190
     - 86 um
     - 198.6 um
   * - north margin
     - three lane buses and the release's broadcasts, about 135
     - 61 um
     - 190.0 um
   * - west strip beside the south row
     - the write buses of links 6 to 8 on their way south to the south margin, about 135
     - 83 um
     - 180.8 um
   * - east of bank 8, beside the south row
     - the output bits on the east edge south of the read channel (about 90), the sets and cancels of the four writers in the south margin (about 32), and the release notice and read address to them (about 25), about 150 in all
     - 92 um
     - 188.1 um (gap and strip)

The write channel is busiest at its west end, where all six write buses enter, and the read channel at its east
end, where all seven lane buses leave. Both are more than twice their minimum. The tightest cut is east of bank
8, where the 62.1 um gap before bank 9 and the 126.0 um of east strip beyond it join the south margin to the
wide part of the east strip. It is twice its minimum, because only the south margin's writers and the southmost
output pins lie beyond it.

With the four-bank row in the middle, the same kind of cut east of bank 5 (188.1 um, about 307 tracks) had to
carry about 390 wires of outputs, release broadcasts and traffic between the writers and the scoreboard. The
three-round global-route estimate after detailed placement gave 32,806 overflows, and the overflow outside the
macros gathered in the gaps around banks 5 and 6 (x 2,200 to 2,600 um, y 800 to 1,400 um). With the four-bank
row at the south the same estimate gives 5,066 overflows (4,110 on met2), against 4,231 for the last placement
of the turned floorplan, whose full global route had no overflow. The routing run that follows this floorplan
must confirm that.

Placed with ideal clocks, this floorplan gives a worst setup slack of -0.114 ns at ss, on a path inside the
release, and a worst hold slack of +0.059 ns at ff. The utilization after repair is 47.01%.

Macro orientation and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

In sky130 met3 routes horizontally and met4 vertically. The macro's LEF (683.1 um by 416.54 um) puts its met4
pins on the south and north faces. These are ``din0``, ``dout0``, ``dout1``, ``wmask0``, ``clk1``,
``addr0[1:0]``, ``addr1[1:0]`` and ``addr1[8:7]``. Its met3 pins are on the west and east faces, which are
``addr0[8:2]``, ``clk0``, ``csb0``, ``web0``, ``addr1[6:2]`` and ``csb1``. In ``R0`` and in its mirror image
``MX`` every pin therefore leaves the macro in its layer's direction.

An earlier floorplan stood the banks in two rows of five, turned a quarter turn (``R270`` in the south row,
``MXR90`` in the north row), so that ``din0`` faced west and ``dout1`` east. The turn puts every one of these pins
on a face that its layer must leave the wrong way. It was routed in the first routing pass, where about 780
detailed-router markers stayed at the turned macros' met4 pins in every round (run records "First routing pass"
and "First sign-off run"), so it was dropped.

``R0`` keeps the LEF's coordinates, with ``din0`` on the south face and ``dout1`` on the north face. ``MX``
mirrors the macro about a horizontal axis. It maps a LEF point (x, y) to (x, 416.54 - y), so ``din0`` faces north
and ``dout1`` south, and the west and east faces keep their pins at mirrored heights.

In the table, a span runs along the named face from the placed macro's lower left corner (x on the south and
north faces, y on the west and east faces), in um, from the first pin's near edge to the last pin's far edge. A
single pin is given by its lower or left edge.

================ ====== ===================================== =====================================
Pins             Layer  ``R0`` (south and north rows)         ``MX`` (middle row)
================ ====== ===================================== =====================================
``din0[31:0]``   met4   south, 115.6 to 296.2, bit 0 west     north, 115.6 to 296.2, bit 0 west
``wmask0[3:0]``  met4   south, 91.1 to 109.2                  north, 91.1 to 109.2
``addr0[1:0]``   met4   south, 80.2 to 86.1                   north, 80.2 to 86.1
``addr0[8:2]``   met3   west, 140.8 to 184.7                  west, 231.9 to 275.8
``csb0``         met3   west, 40.1                            west, 376.0
``clk0``         met3   west, 41.5                            west, 374.7
``web0``         met3   west, 49.6                            west, 366.5
``dout1[31:0]``  met4   north, 143.5 to 530.8, bit 0 west     south, 143.5 to 530.8, bit 0 west
``addr1[1:0]``   met4   north, 592.3 to 598.8                 south, 592.3 to 598.8
``addr1[6:2]``   met3   east, 68.0 to 96.9                    east, 319.6 to 348.5
``addr1[8:7]``   met4   south, 616.1 to 617.1                 north, 616.1 to 617.1
``csb1``         met3   east, 395.8                           east, 20.4
``clk1``         met4   north, 654.2                          south, 654.2
``dout0[31:0]``  met4   south, 141.4 to 530.1, left open      north, 141.4 to 530.1, left open
================ ====== ===================================== =====================================

The write data and controls therefore lie in the west 300 um of the macro, on the ``din0`` face and on the west
face within 185 um of it. The read data lies in the middle of the ``dout1`` face, with ``addr1[1:0]`` and
``clk1`` at its east end and ``csb1`` on the east face 20 um from it. The rest of the read address is at the
other long face, ``addr1[8:7]`` on the ``din0`` face and ``addr1[6:2]`` on the east face within 97 um of it, so
the read address reaches each bank from its write side too. The macro's met4 supply strips run north to south at
both ends, ``vssd1`` within 3.1 um and ``vccd1`` within 6.5 um of the west and east faces.

Pins
~~~~

Link i's 34 pins are grouped in front of receiver i, north to south, which gives each link a band of about
230 um and pins 5.44 um (eight met3 tracks) apart inside it. The 324 output pins stand in bit order on the east edge,
about 7.1 um apart. On the south edge, ``clk`` is at the centre with the strobes and ``rst_n`` beside it, and each
chain's ``scan_in`` and ``scan_out`` stand in one tenth of the edge, west to east in chain order. The west and
east pins are on met3 and the south pins on met2.

Power grid
----------

Signals use met1 to met4, and met5 carries power only. The grid has met1 rails under the rows, met4 vertical
straps with one strap of each net every 33.12 um, and met5 horizontal straps with one of each net every 28 um,
all 1.6 um wide. The met4 straps stop at the macro halos, and the met5 straps run over the whole core, macros
included. A macro grid joins each macro's met4 supply strips (``vccd1`` and ``vssd1`` at its west and east ends)
to every met5 strap that crosses them, 14 or 15 of each net. The block pins of ``VPWR`` and ``VGND`` are the met5
straps' ends at the west and east edges, where the parent's straps abut.

The met4 pitch is set by the gaps between the macros of a row. A gap is 55.2 or 62.1 um wide, so its rows are
only 39.2 to 46.1 um long inside the halos, and they get their supply from the met4 straps in the gap alone.
Any stretch of row longer than the pitch plus a strap width holds a whole strap of each net, which at 33.12 um
is 34.7 um, so every gap has both nets. At a pitch of 56 um no strap offset put both nets in all three gap
columns, and some gap rows would have had one supply only.

The static drop must stay within 3% of 1.8 V, which is 54 mV on each rail. The block draws about 80 mW in the
macros (8 mW each, the specification's estimate) plus about 40 mW of logic and clock (estimate), so
120 mW / 1.8 V = 67 mA. The met5 straps carry this current to the two edges. There are 2,296 / 28 = 82 straps
of each net, each 3,219 um long with 0.0285 ohm per square, so 57 ohm from end to end. A strap fed at both ends
under a uniform load drops I R / 8 at its middle, which is (67 mA / 82) x 57 ohm / 8 = 6 mV (estimate). The
remaining 48 mV cover the met4 straps, the vias, the rails and local peaks such as a macro's 4.4 mA.

Clocking
--------

Clock tree
~~~~~~~~~~

The clock root is the ``clk`` pin at the south centre. A hand-placed trunk on met4 and met3 feeds the four
quadrants, and the tree must keep the insertion delay at or below the specification's 3.5 ns at the slow
corner. The farthest sinks are the link input registers and output registers in the north corners,
3,218 / 2 + 2,299 = 3.9 mm from the root.

A chain of ``clkbuf_16`` cells every 1 mm on met4, with the platform's wire model (0.157 ohm and 0.148 fF per um),
takes 0.47 ns per mm at ``ss_100C_1v60`` in OpenSTA, with a slew of 0.26 ns.

======================================================================= ======================
Longest branch                                                          Delay at ss (estimate)
======================================================================= ======================
trunk, 3.9 mm at 0.47 ns per mm                                         1.9 ns
cluster buffer (``clkbuf_16`` into 80 fF)                               0.4 ns
clock gate (``sdlclkp_4`` into 80 fF), or a buffer level of equal delay 0.6 ns
sum                                                                     2.9 ns
with the 5% late derate                                                 3.05 ns
======================================================================= ======================

This leaves 0.45 ns of the 3.5 ns budget. The table treats the trunk as a chain and misses the cost of each
split, because a ``clkbuf_16`` driving two 1 mm branches takes about 0.73 ns against 0.48 ns for a single 1 mm
stage. With the splits counted, the path to the far corner reaches about 3.57 ns (estimate). The trunk is
therefore measured after the tree, not estimated, and the tree is also tried with a buffer for each branch.

Every register and every macro clock pin sits at the same depth below the trunk. A branch without a clock gate
gets a buffer level in its place, so gated and free registers arrive together. The macros hang on the register
tree, not on a tree of their own, because an earlier macro clock would turn into hold misses at every macro pin.

Port registers
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The sign-off holds the registers on port paths
within 300 ps of that mean, or 500 ps where a macro is on the path. The port delays have a minimum of 0 ns, so
a late input register or an early output register costs hold margin. Each picosecond by which a link or strobe
input register's clock arrives after the mean must be matched by a picosecond of data delay on its input path
at the fast corner, on top of the 40 ps hold uncertainty (60 ps in the ECO revision). The same holds for each
picosecond by which an output register's clock arrives before the mean. You should therefore balance the tree
so that input registers arrive no later than the mean and output registers no earlier. Setup has several
nanoseconds to spare at the ports (section Timing budgets), so this costs nothing there.

Reset and strobes
~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous and registered twice at the south pins, then buffered to every flip-flop that it
clears. It is timed as an input with the strobes' budget. From the south centre to the far corners it covers
3.9 mm, which takes about 2.9 ns of buffered wire, well inside a cycle. ``bx_strobe`` and ``orbit_strobe`` are
registered at the south pins and drive the crossing counter in the release, in the east strip.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

There is one clock and no asynchronous crossing. At ``EB_DEPTH`` 8 synthesis gives 112 clock gates behind
``lra_clock_gate``. They gate the elastic-buffer words, the configuration registers, the release snapshot and
the lane, map and output registers. Every flip-flop is scanned. The 9,625 flip-flops make ten chains balanced to
within one flip-flop, 962 or 963 each. The flops, sorted west to east, are cut into ten vertical stripes of equal
count, not equal width, because the receivers' elastic buffers put about 3,000 flops west of x = 193 um. Each
chain is stitched by location inside its stripe. The ``scan_in`` and ``scan_out`` pins stand at equal spacing
along the south edge, so the pins of the westmost chains lie east of most of their flops and the links to them
are longer. ``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. At
20 MHz one chain load takes about 963 x 50 ns = 48 us.

Timing budgets
--------------

Every path below is at ``ss_100C_1v60`` with 0.37 ns of setup uncertainty. A scan flop has a clock-to-output
delay of 0.63 ns and a setup time of 0.56 ns there, an ``xor2_1`` takes 0.39 ns, and a ``buf_8`` every 0.8 mm on
met3 takes 0.75 ns per mm of wire. All needs are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 24 42 10

   * - Path
     - Available
     - Need (estimate)
     - Margin
   * - link pin to input register
     - 12.475 - 5.0 - 0.37 = 7.10 ns
     - input buffer and 100 um (0.3), setup (0.56), 0.9 ns in all
     - 6.2 ns
   * - strobe or reset pin to input register
     - 12.475 - 6.2 - 0.37 = 5.90 ns
     - as for a link pin, 0.9 ns
     - 5.0 ns
   * - output register to ``out_`` pin
     - 12.475 - 5.6 - 0.37 = 6.50 ns
     - clock to output (0.63), 100 um and an output buffer (0.4), 1.0 ns in all
     - 5.5 ns
   * - SRAM read to lane read register
     - 12.475 / 2 - 0.37 = 5.87 ns after the falling edge
     - read with its 10% derate (0.58), wire at the pins (0.1), setup (0.56), 1.24 ns in all
     - 4.6 ns
   * - release register to the banks' read address
     - 12.475 - 0.37 = 12.1 ns
     - clock to output, 3.8 mm of wire (2.85), macro setup (0.11), 3.6 ns in all
     - 8.5 ns
   * - write bus, west end to bank-side register
     - 12.1 ns
     - clock to output, 2.6 mm of wire (1.95), setup, 3.1 ns in all
     - 9.0 ns
   * - cancel round trip, release notice to a writer's compare and back to the scoreboard
     - 12.1 ns
     - clock to output, 6.2 mm of wire out and back (4.65), the writer's compare and set gating and the scoreboard's next state (2.0), setup, 7.8 ns in all
     - 4.3 ns
   * - lane register to position map register
     - 12.1 ns
     - clock to output, 4.1 mm of wire (3.1), a 10-to-1 select in four levels (1.5), setup, 5.8 ns in all
     - 6.3 ns
   * - framer CRC
     - 12.1 ns
     - clock to output, nine XOR levels for about 350 inputs (3.5), fan-out (0.4), setup, 5.1 ns in all
     - 7.0 ns

The wire lengths come from the regions above, with the release and the position map anywhere in the wide part
of the east strip, which begins 2,360 um from the west edge. The lanes of banks 0, 3 and 6 lie about 2.3 mm west
of the position map and up to 1.8 mm north or south of it, and the read address pins of those banks about
2.0 mm west of the release and as far north or south. The write bus of bank 9, the farthest writer, runs about
2.6 mm east along the south margin from its receiver to its ``din0`` group.

The cancel round trip must finish in cycle r - 1, because a cancelled frame's set would otherwise land at the
end of that cycle. Its figure assumes the release and the scoreboard at mid-height in the east strip and the
writer of bank 0, the farthest, which gives about 6.2 mm of wire. With the release in a corner of the east strip
the margin falls to about 1.3 ns (estimate), the smallest of any planned path.

Apart from that case, setup keeps several nanoseconds on every planned path, even if the SRAM at the slow corner
reads twice as slowly as its typical view. The risk therefore lies in hold on the long buses and at the macro
pins, in slew on the long buses, and in the port windows. With the insertion delay capped, hold is repaired
with data cells on the same macro paths that carry the setup risk, and hold buffers must stay under 8% of the
cell area, about 0.04 mm2 at the estimate. The maximum transition is 1.5 ns.

ECO revision
------------

The production revision adopts a hold uncertainty of 60 ps and a maximum transition of 1.0 ns. The ECO is a
script on the routed base database. It keeps the clock tree, the macros and the flip-flops in place, keeps the
netlist equivalent to the frozen RTL and keeps setup slack non-negative at every corner.

At most 3% of the logic instances of the routed base may be added or resized. Taps, fill and decap do not count.
At the synthesized 42,995 cells this allows 0.03 x 42,995 = 1,290 changes, and somewhat more once repair and the
clock tree have added their cells (estimate). A base that met only 1.5 ns and 40 ps would leave about two cells
to change on each of about 690 long bus bits (320 of write data, 320 of lane data and about 50 of address and
control), which is about 1,400 changes. The base flow therefore repairs data nets toward
1.0 ns, and hold with 20 ps of extra margin where that is cheap, and the channels leave room for buffers beside
the macro paths. The ECO run's record gives the real instance count and the changes made.

ECO change count
~~~~~~~~~~~~~~~~

The production revision ``lra_eco`` is made by a script on the routed ``lra`` database (``final.odb``), and it is
written beside it as ``eco/lra_eco.odb``. Its change count is the number of instances that the script added,
removed or resized, where resized means that the master changed. Instances of the two databases are matched by
name. The count is taken against every instance of the base database except fill, decap and tap cells, so the
ten macros belong to the base, and it may be at most 3% of that base.

The clock tree stays as it is. Its buffers, inverters and clock gates, the clock sinks that they drive, the
macros, and every flip-flop and latch keep their name, master, location and orientation. No cell joins the tree,
and every clock net drives the same loads as in the base.

Both rules are measured on every run, by the project's own check and by the sign-off. ``make signoff`` runs
both on ``lra_eco``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - Count
     - Bound
     - Held unchanged
   * - own check, ``scripts/own_eco.tcl`` through ``scripts/own_eco.mk`` (``own-eco-count``, ``own-eco-frozen``)
     - added, removed and resized instances of the base without fill, decap and tap cells
     - at most 3% of the base count, rounded down
     - clock tree cells, clock sinks, macros, flip-flops, latches and clock gates, and the loads of every clock net
   * - sign-off, ECO configuration
     - goal ``eco_changed_fraction``, which is (``cells_added`` + ``cells_removed`` + ``cells_resized``) divided
       by (``placed_cells`` - ``cells_added`` + ``cells_removed``)
     - at most 0.03
     - ``[frozen]`` from ``final.odb``: ports, logic, clock tree, pins and outline

The sign-off's ``placed_cells`` is taken on ``lra_eco`` and leaves out the macros, so its denominator is the base
count less the ten macros, which moves the bound by less than one change. Its frozen logic also allows only
resized cells, buffers, inverter pairs, cloned gates and swaps of like pins, with every register keeping its
name. Placement is not frozen there, because legalizing the added and resized cells moves their neighbours, so
the own check holds the registers, macros and clock tree in place.

``make signoff`` also runs the own check's self-test, in which the check must pass on the base against itself and
fail on a copy of the base with one flip-flop moved by 10 um and 4% of its instances resized, and on a missing
database.
No ``lra_eco`` database has been built yet, so neither check has a figure.

Results
-------

Figures marked as estimates stand until the runs replace them, each with its run.

.. list-table::
   :header-rows: 1
   :widths: 28 20 30 22

   * - Figure
     - Target
     - Value
     - Source
   * - cycles per event
     - 8 at most
     - 8.000
     - bench run +test=workload
   * - release to first beat
     - 6 cycles at most
     - 5 cycles
     - bench run +test=workload
   * - cells after synthesis, without macros
     - about 43,000 (planned, corrected from 36,000)
     - 42,995 at ``EB_DEPTH`` 8
     - run record "First synthesis and the elastic-buffer depth"
   * - flip-flops
     -
     - 9,625
     - run record "First synthesis and the elastic-buffer depth"
   * - scanned cell area
     -
     - 0.484 mm2
     - floorplan stage, section Outline
   * - core
     - 1.4 to 1
     - 3,219.1 um by 2,298.4 um
     - floorplan stage, section Outline
   * - utilization
     - 46%
     - 46.05% at the floorplan, 47.01% placed after repair
     - the floorplan check (``make check-floorplan``)
   * - static IR drop on each rail
     - 54 mV
     - 6 mV, estimate
     - section Power grid
   * - clock insertion delay at ss
     - 3.5 ns
     - 3.05 ns as a chain, 3.57 ns with the splits, estimate
     - section Clock tree
   * - smallest setup margin at ss
     - 0 ns or more
     - 4.3 ns on the cancel round trip, estimate, and -0.114 ns placed with ideal clocks
     - sections Timing budgets and Channel widths
   * - global-route overflow after placement
     -
     - 5,066 in the three-round estimate
     - section Channel widths
   * - ECO changes
     - 3% of logic instances
     - 1,290 allowed, estimate
     - section ECO revision
