Link reassembler interface
==========================

The link reassembler ``lra`` takes event slices from ten time-multiplexed links, keeps each slice in a slot of
its link's slice buffer, and releases one complete event every eight cycles to the trigger-algorithm neighbor.
This document specifies what you see at the ports and in the readback frame, fully enough to verify the block
from it. Cycle numbers refer to the single clock ``clk`` (12.475 ns). "Cycle c" is the clock period in which a
value is at an input pin, so that the rising edge at the end of cycle c samples it.

Ports
-----

=================  =====  =========  ====  ===============================================
Port               Width  Direction  Edge  Function
=================  =====  =========  ====  ===============================================
``clk``            1      input      S     the only clock, 80.16 MHz, twice the bunch clock
``rst_n``          1      input      S     synchronous reset, active low
``bx_strobe``      1      input      S     starts a bunch crossing, every second cycle
``orbit_strobe``   1      input      S     asserted with the ``bx_strobe`` of crossing 0
``link_data``      320    input      W     link i uses bits 32i+31 to 32i
``link_valid``     10     input      W     one bit a link, high on every word of a frame
``link_first``     10     input      W     one bit a link, high on word 0 only
``out_data``       320    output     E     event and readback beats
``out_valid``      1      output     E     high on each of the eight beats
``out_first``      1      output     E     high on beat 0
``out_last``       1      output     E     high on beat 7
``out_readback``   1      output     E     high on the eight beats of a readback frame
``scan_en``        1      input      S     scan shift enable, low in functional operation
``scan_in``        10     input      S     one bit a scan chain
``scan_out``       10     output     S     one bit a scan chain
=================  =====  =========  ====  ===============================================

Every input is registered at its pin, and every output comes straight from a register. The scan ports carry
the ten scan chains after scan insertion. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused.
``scan_en`` must be low in functional operation, because it also opens every clock gate.

Crossings, phase and slots
--------------------------

An orbit has 3564 bunch crossings, numbered 0 to 3563. Four boards share the crossings, and this board sees
the crossings X whose value modulo 4 equals the board phase P. Each of these board crossings brings one
eight-word slice on each link, so a link delivers at most one frame every eight cycles.

The crossing counter holds the number of the current crossing. A ``bx_strobe`` at the pins in cycle c moves the
counter at the end of cycle c + 1, so the new value holds from cycle c + 2. The counter then goes to 0 if
``orbit_strobe`` is high in cycle c or if it held 3563, and to its value plus one otherwise.

The slot of crossing X is (X / 4) mod 64, rounded down. The 891 board crossings of an orbit wrap the 64 slots,
and slots 59 to 63 are skipped at the orbit wrap.

Link frames
-----------

A frame is eight words on consecutive cycles with ``link_valid`` high, and ``link_first`` high on word 0 and on
no other word.

====  ==============================================================================
Word  Content
====  ==============================================================================
0     header: type in bits 31 to 28, free bits 27 to 12, crossing number in bits 11 to 0
1-6   payload
7     CRC-32 of words 0 to 6
====  ==============================================================================

======  =====================================================
Type    Frame
======  =====================================================
0x1     event slice, on any link
0x2     configuration frame, on link 0 only
other   unknown, which is a header error
======  =====================================================

The CRC-32 uses the polynomial 0x04C11DB7 and the initial value 0xFFFFFFFF, with no reflection and no final
XOR (the CRC-32/MPEG-2 parameters). Words are taken most significant bit first, word 0 first.

The trailer is word 7. The verdict cycle of a frame is the cycle after its trailer is at the pins. A frame is
judged in its verdict cycle, in this order, and the first rule that applies decides.

==  =======================================================================  =====================
#   Condition                                                                Outcome
==  =======================================================================  =====================
1   ``link_first`` missing on word 0, or high on a later word, or            length error
    ``link_valid`` low before word 7
2   CRC mismatch                                                             CRC error
3   unknown type, a configuration frame on links 1 to 9, or an event slice   header error
    whose crossing is above 3563 or whose value modulo 4 is not P
4   event slice whose crossing X is at or above the gap start G              desynchronized
5   event slice ahead of the counter: (C - X) mod 3564 is 1782 or more,      desynchronized
    where C is the counter in the verdict cycle
6   event slice behind the window: (C - X) mod 3564 is L or more             late
7   event slice whose slot already holds, on this link, an accepted frame    desynchronized
    that has not been released
8   any other event slice                                                    accepted
9   any other configuration frame                                            applied
==  =======================================================================  =====================

A frame with ``link_first`` high inside it, or whose ``link_valid`` falls before word 7, ends early with a
length error. It ends in the cycle in which ``link_valid`` is low or ``link_first`` comes again, and its verdict
cycle is the one after. The word with ``link_first`` starts a new frame. ``link_first`` is ignored while
``link_valid`` is low. Valid words after a trailer, or after such an ending, without a new ``link_first`` are
orphan words: each run of them counts as one length error and is dropped. Malformed input is reported and
never repaired.

Only an accepted frame is written to its slot. Each outcome other than accepted or applied increments the
link's counter of that kind. Each link holds a desynchronized status, which is set in the cycle after the
verdict cycle of a frame that is dropped as desynchronized and cleared in the cycle after the verdict cycle of
an accepted frame.

An accepted frame is written to its link's slice buffer at address slot x 8 + word, one word a cycle, and its
scoreboard bit is set after its last word is written. Word k is written at the end of cycle V + 3 + k, and
the bit is set at the end of cycle V + 11, so it holds from cycle V + 12. A frame is therefore stored in time
for its event when its verdict cycle V is at most r - 13, where r is the release cycle of its crossing. For regular strobes this is the
case when word 0 reaches the pins no earlier than 6 cycles before the ``bx_strobe`` of crossing X and at most
2L - 18 cycles after it.

Release
-------

The release of crossing X follows the ``bx_strobe`` that starts crossing X + L (modulo 3564). The release cycle
is r = c + 3, where c is the cycle in which that ``bx_strobe`` is at the pins. Crossing X is released when it is
a board crossing (X mod 4 = P), after alignment (see Reset and alignment).

In the release cycle the block:

- takes the slot of X, the expected crossing X and a snapshot of the active settings as they stand in
  cycle r - 1
- takes the present mask, which holds each link's scoreboard bit of the slot as it stands in cycle r - 1
- takes each link's desynchronized status as it stands in cycle r - 1
- clears the slot's scoreboard bits of every link
- cancels every accepted frame of crossing X whose scoreboard bit is clear in cycle r - 1, which includes a
  frame whose bit would be set at the end of cycle r - 1 (verdict cycle r - 12). A cancelled frame writes no
  further word, never sets its bit, and counts as late for its link. From cycle r on no bank is written with a
  word of a cancelled frame, so no bank address is written in the cycle in which the release reads it.

Every accepted frame of an event crossing is therefore either stored in time (verdict cycle r - 13 or earlier)
or counted late.

A release whose crossing is at or above G makes no event. Those release slots form the output gap, which
carries readback frames. A release, or the start of a readback frame, is made only when at least eight cycles
have passed since the last release or readback start that made output. A release that falls due sooner is
made without output: it still clears the slot and cancels, and it counts a strobe error.

Event output
------------

Beat 0 of an event is on the pins in cycle r + 5, and beats 1 to 7 follow on consecutive cycles, so release to
first beat is five cycles. ``out_valid`` is high on all eight beats, ``out_first`` on beat 0, ``out_last`` on
beat 7 and ``out_readback`` low. Between events ``out_valid``, ``out_first``, ``out_last`` and ``out_readback``
are low and ``out_data`` is zero.

Position p of the event carries link M[p], where M is the link-position map of the snapshot. The slice of a
position is substituted by an empty slice, whose eight words are zero, when any of these holds:

- the link's scoreboard bit was clear in the present mask
- the stored crossing number in bits 11 to 0 of word 0 differs from X
- the link is disabled in the snapshot.

=====  ==========  ==============================================================================
Beat   Bits        Content
=====  ==========  ==============================================================================
0      11:0        crossing X
0      21:12       missing mask: bit 12 + p is set when position p was substituted
0      31:22       desynchronization mask: bit 22 + p is set when the link of position p is enabled
                   and either its desynchronized status was set or its slice was present with a
                   stored crossing that differed from X
0      32+20p+19   bits 31 to 12 of the header of position p (p = 0 to 9), zero when substituted
       :32+20p
0      319:232     zero
1-6    32p+31:32p  payload word k (beat k) of position p
7      31:0        CRC-32 of beats 0 to 6, each taken most significant bit first, beat 0 first
7      32          complete: no position was substituted
7      33          at least one bit of the desynchronization mask is set
7      319:34      zero
=====  ==========  ==============================================================================

The desynchronization mask reports the live status of a link and never replaces a stored slice whose crossing
matches. A slice whose stored crossing differs from X also counts a mismatch. An enabled link whose slice is
substituted counts a missing slice for that link.

Configuration
-------------

The registers come in two sets. A configuration frame writes the shadow set, and the shadow set is copied to
the active set at the next orbit boundary. Every release uses the active set, and the release that the
boundary's own ``bx_strobe`` triggers already uses the set copied at that boundary.

==================  ======  ====================  ===============  =========================================
Field               Bits    Frame word and bits   Reset value      Legal range
==================  ======  ====================  ===============  =========================================
Latency L           12      word 1, 11:0          64               16 to 3564 - G, and at most 232
Board phase P       2       word 1, 13:12         0                0 to 3
Gap start G         12      word 1, 27:16         3444             3564 - G at least L
Link enable         10      word 2, 9:0           all ones         any
Map M[0] to M[7]    4 each  word 3, 4p+3:4p       M[p] = p         0 to 9, each link once
Map M[8], M[9]      4 each  word 4, 7:0           M[p] = p         0 to 9, each link once
==================  ======  ====================  ===============  =========================================

Word 5 holds commands: bit 0 requests a readback frame and bit 1 clears every counter and flag. Other bits of
words 1 to 6 are ignored. An applied frame writes all shadow fields together at the end of the cycle after its
verdict cycle (V + 1), and its commands act at the same edge. More than one request before the readback leaves
gives one readback frame.

The orbit boundary is the cycle B in which the counter goes to 0 at its end, so B = c + 1 for the
``bx_strobe`` in cycle c. At the end of B the shadow set is copied to the active set if it is legal. A shadow
set outside the legal range is not copied: the active set stays as it was, and the settings-rejected flag and
counter are set. A configuration frame whose verdict cycle is B - 2 or earlier takes effect at this boundary.
One whose verdict cycle is B - 1 or later takes effect at the following boundary. An event in flight keeps the
snapshot taken at its release.

The map is legal when it names each link exactly once. The bound of 232 on L keeps a slot from being reused
before its crossing is released, because the slots wrap after 59 board crossings (236 crossings) at the orbit
wrap. With L at most 3564 - G, every release made from the orbit boundary until the counter reaches L is for a
gap crossing. A change of latency, phase, gap start, enables or map at the boundary therefore neither skips,
repeats nor invents an event.

Readback
--------

A readback request is served in the first release slot of the output gap whose release cycle r is at least
three cycles after the verdict cycle of the frame that made the request, and at which an output start is
allowed. While a readback frame is under way, a further request applied at the end of its cycle r + 4 or
earlier is absorbed by it and makes no second frame. The readback frame leaves as eight beats from cycle r + 5 of that slot, with ``out_valid`` and
``out_readback`` high on all eight, ``out_first`` on beat 0 and ``out_last`` on beat 7. It never overlaps an
event. Each beat shows the values that the registers hold in the cycle before the beat is on the pins.

=====  ==========  =========================================================================
Beat   Bits        Content
=====  ==========  =========================================================================
0      127:0       active set, as frame words 1 to 4 at bits 31:0, 63:32, 95:64, 127:96
0      255:128     shadow set, in the same layout
0      256         shadow set legal
0      257         settings-rejected flag
0      267:258     live desynchronized status of links 0 to 9
1      16i+15:16i  late counter of link i
1      160+16i+15  desynchronized counter of link i
       :160+16i
2      16i+15:16i  CRC error counter of link i
2      160+16i+15  length error counter of link i
       :160+16i
3      16i+15:16i  header error counter of link i
3      160+16i+15  missing-slice counter of link i
       :160+16i
4      15:0        orbit errors
4      31:16       strobe errors
4      47:32       bunch-strobe spacing errors
4      63:48       settings rejected
4      79:64       crossing mismatches
4      111:80      events sent
4      121:112     missing flag of links 0 to 9
4      131:122     late flag of links 0 to 9
4      141:132     desynchronized flag of links 0 to 9
4      151:142     frame error flag (length, CRC or header) of links 0 to 9
5, 6               zero
7      31:0        CRC-32 of beats 0 to 6, as for events
=====  ==========  =========================================================================

Bits not listed are zero. Counters are 16 bits and stop at 65535, except the event count, which has 32 bits
and wraps. A flag stays set until the clear command or reset.

Counters
--------

=====================  ======================================================  ================================
Counter                Increments                                              At the end of
=====================  ======================================================  ================================
length error           each frame with a length error, and each run of orphan  V + 1
                       words
CRC error              each frame with a CRC error                             V + 1
header error           each frame with a header error                          V + 1
desynchronized         each event slice dropped as desynchronized              V + 1
late                   each event slice dropped as late, and each accepted     V + 1, and V + 12 for a cancelled
                       frame cancelled                                         frame
missing slice          each event with output in which the enabled link's      r + 3
                       slice is substituted
orbit errors           an ``orbit_strobe`` whose ``bx_strobe`` moves the       c + 2
                       counter from a value other than 3563, and a wrap from
                       3563 without ``orbit_strobe``
strobe errors          a release due less than eight cycles after the last     r for a release, c + 2 for an
                       start, and an ``orbit_strobe`` without ``bx_strobe``    ``orbit_strobe``
bunch-strobe spacing   each ``bx_strobe`` that is not exactly two cycles       c + 2
                       after the previous one
settings rejected      each orbit boundary with an illegal shadow set          B
crossing mismatches    each present slice whose stored crossing differs from   r + 4
                       the event's
events sent            each event with output                                  r + 5
=====================  ======================================================  ================================

V is the verdict cycle, and for a run of orphan words the cycle after its first word is at the pins. r is the
release cycle, B the orbit boundary and c the cycle in which the strobe is at the pins. Each flag is set at the
edge at which its counter increments. Link counters count frames of every type on their link, configuration
frames on link 0 included.

Reset and alignment
-------------------

``rst_n`` is synchronous and active low, and it is registered twice at its pin. Its minimum length is 16
cycles. A transfer presented in cycle c (a link word or a strobe) is accepted only if ``rst_n`` was high in
cycle c - 1, so the first cycle in which the ports accept a transfer is the cycle after the first cycle with
``rst_n`` high. While the reset acts, no link word or strobe is accepted, and ``out_valid``, ``out_first``,
``out_last`` and ``out_readback`` are low from the third cycle after ``rst_n`` is first low. An event or a
readback frame in flight is cut off.

The reset clears the elastic buffers, the writers, the scoreboard, the counters, the flags and the
desynchronized status, sets both register sets to their reset values and drops a waiting readback request. The
SRAM contents are not cleared, because the scoreboard governs them.

After reset the block is not aligned. Until the first ``orbit_strobe`` has set the crossing counter, event
slices are dropped and no counter increments. A ``bx_strobe`` before that aligning ``orbit_strobe`` releases
nothing, and the aligning strobe counts no error. Configuration frames are applied as usual. The boundary of
that first strobe copies a legal shadow set and counts no rejection.

Where requests meet
-------------------

======================================  ==================================================================
Requests on one address or resource     Outcome
======================================  ==================================================================
set and clear of one scoreboard bit     The set wins. With L in its legal range the two belong to different
in one cycle                            crossings, because a frame of the released crossing is cancelled and
                                        never sets its bit.
write and read of one bank address      Never happens. A release cancels the writes of its crossing from the
                                        release cycle on, and reads the slot in the eight cycles that follow.
                                        A frame of the new orbit may write a slot that the last release of
                                        the old orbit is still reading (after an early ``orbit_strobe``, a
                                        change of phase at the boundary, or ``bx_strobe`` pulses less than
                                        two cycles apart), but only to a word at least two behind the word
                                        being read. Each word is then written at least two cycles after its
                                        read, so the event is intact.
release against a frame in flight       Every accepted frame of the released crossing whose bit is clear in
                                        cycle r - 1 is cancelled and counted late, wherever it is between
                                        its verdict and its set.
two frames of one crossing on a link    The second is dropped as desynchronized while the first is accepted
                                        and not released, and the first stays intact. Within the legal range
                                        of L two unreleased frames of one slot always have one crossing.
configuration frame against the         Verdict in B - 2 or earlier: this boundary. Verdict in B - 1 or
orbit boundary                          later: the following boundary.
readback against events                 A readback frame uses only a release slot of the output gap.
extra or missing ``bx_strobe``          The counter follows the strobes. A release due less than eight
                                        cycles after the last start is made without output and counted.
early ``orbit_strobe``                  The counter goes to 0 and an orbit error is counted. At the end of
                                        B + 1 every scoreboard bit is cleared, and every accepted frame whose
                                        verdict cycle is B or earlier and whose bit is clear in cycle B + 1
                                        is cancelled and counted late, so a set due at the end of B + 1 does
                                        not land. Rule 7 then treats those frames as released. The release
                                        that the early strobe triggers takes its present mask in B + 1, which
                                        can still hold old-orbit bits, but it is a gap release and makes no
                                        event.
missing ``orbit_strobe``                The counter wraps from 3563 to 0 and an orbit error is counted.
``orbit_strobe`` without ``bx_strobe``  Ignored, and counted as a strobe error.
reset against traffic                   See Reset and alignment. Frames cut by the reset are dropped.
======================================  ==================================================================

Where two increments of one counter fall in one cycle, both count. Where the clear command acts in the same
cycle as an increment or a flag being set, the clear wins. A clear at the end of r + 3 also drops the crossing
mismatches of release r.
