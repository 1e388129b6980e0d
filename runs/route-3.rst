Second routing pass
===================

The first routing pass left about 780 router markers at the quarter-turned SRAMs' pins in every round (record
"First routing pass"). In sky130 met4 routes vertically and met3 horizontally, and the macro's met4 pins lie on
its north and south faces and its met3 pins on its west and east faces, so the turn made every pin leave the
wrong way. The GDS of that route showed 786 m4.1 and 106 m4.2 faults at the same places (record "First sign-off
run"). This pass takes the three-row floorplan (``R0``, ``MX``, ``R0``, four banks in the south row) from
placement ``place-6`` through the clock tree and global routing, with the flow at eight threads.

Clock tree
----------

The first tree on the new floorplan kept the earlier structure (root, one buffer on the spine in each channel,
two taps a quadrant, the builder below) and gave 3.34, 4.03 and 4.59 ns of insertion at ss (minimum, mean and
maximum over the registers, placement parasitics, after repair). Trials on the stitched placement then changed
one thing at a time. Figures are late arrivals at ss with the 5% derate, before repair, over the registers and
the 20 SRAM clock pins:

=====================================================================  ==========================
Tree                                                                   Insertion (ns)
=====================================================================  ==========================
earlier structure                                                      3.515 / 4.260 / 4.877
2 spine inverters, 16 taps, clusters of up to 160, builder below       2.657 / 3.367 / 4.386
an extra buffer level between spine and taps                           2.786 / 3.756 / 5.176
4 spine inverters, clusters formed along the channels                  2.546 / 3.108 / 3.943
clusters of up to 41 registers, 32 taps                                2.373 / 3.017 / 3.879
the six large clock gates built by hand                                2.417 / 2.924 / 3.776
every gate moved to its registers, at most 8 taps an inverter          1.889 / 2.776 / 3.258
gated groups of up to 24 registers                                     2.194 / 2.796 / 3.329
large gates split over root buffers                                    2.195 / 2.775 / 3.153
=====================================================================  ==========================

A ``clkinv_16`` stage costs 0.15 to 0.2 ns less than a ``clkbuf_16`` at ss, and the builder's own root buffer
in place of each cluster buffer saves about 0.45 ns. The kept tree (commit 5857d3c) gives 2.08, 2.63 and
2.99 ns at ss after repair, port registers within 0.28 ns of the mean, clock-pin slew 0.117 ns at tt, and 160
hold buffers against 572 for the earlier tree. Its latest path::

    clk 0.162 -> clk_trunk_root 0.511 (0.556 pF) -> clk_trunk_south_west_0 0.773 (0.568 pF)
      -> clk_trunk_tap_1 0.769 -> gate sdlclkp_4 0.542 -> clkbuf_gate_38212_0 0.374
      -> g_link[7].u_rx.u_buffer.words[80]_reg/CLK                         3.136 ns

The root and the busiest spine inverter each drive about 0.56 pF, so they are the next limit. The six large
clock gates hang on the spine and are clocked early (about 1.3 ns), which costs their enables setup time.

Global routing
--------------

Global routing no longer reached zero overflow. The overflows sit in the routing tiles that hold the SRAM
pins, at the north and south faces of the macro rows::

    [INFO GRT-0096] Final congestion report:
    met2            788332        224097           28.43%             0 /  1 / 47
    met4            548675         62324           11.36%             0 /  4 / 23
    [ERROR GRT-0116] Global routing finished with congestion.

The macros' 416.54 um height is 60.37 routing tiles, so at most one face of a macro can lie on a tile edge,
and a tile that a macro enters loses the vertical tracks that cross it. Three trials on one tree measured the
effect of the met2 derating and of the trunk's non-default rule (30 rounds each):

=============================================  =========================
Derating (met1 to met4), rule                  Overflow
=============================================  =========================
0.45, 0.35, 0.1, 0.1, no rule                  131
0.45, 0.2, 0.1, 0.05, no rule                  0 (earlier tree), 20
0.45, 0.2, 0.1, 0.05, rule on the 7 spine nets 25
0.45, 0.2, 0.1, 0.05, rule on all 39 nets      30
=============================================  =========================

With the rule on all 39 trunk nets and 50 rounds, the router dropped the rule from one net at a time and
started 50 more rounds each time, and stopped once with GRT-0183 (heap underflow). The flow now derates met2
by 0.2, puts the rule on the root and spine nets, and allows the remaining overflows for the detailed router.

The routed estimate showed 10,604 slew misses and -6.864 ns of setup slack at ss where the placement estimate
had shown 62 and +0.025 ns, because long nets took lower layers and detours. Repair inside incremental routing
rerouted the congested pin tiles after every buffer and had not ended its first pass after 15 minutes. Outside
it, ``repair_design`` took 9 minutes and left 10 slew misses, and ``repair_timing`` brought setup from
-2.490 to -0.881 ns (36 endpoints, worst ``u_release.writer_notice_crossing[16]_reg``) and hold at ff to
+0.021 ns with 41 buffers. The worst endpoint before repair was the enable of the release's snapshot clock
gate, one of the early large gates.

Detailed routing
----------------

The router refused the first attempt (DRT-0352, "Input route guides are congested"): the antenna rounds'
incremental routes had marked 126,561 guides as congested. The routing stage now clears that mark (commit
98f7d30). Violations at the end of each round, at eight threads:

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      51,523      7      1,971       14     435
1      30,783      8      1,610       15     347
2      28,461      9      1,288       16     284
3      9,426       10     900         18     262
4      4,188       11     674         19     194
5      2,826       12     542         20     192
6      2,184       13     483         21     190
=====  ==========  =====  ==========  =====  ==========

After round 21 the count was still falling slowly. The persistent met4 markers at the macro faces of the first
pass are gone: the remaining markers have not been read yet.

Not finished
------------

Detailed routing was still running at round 22 when this record was written, so the post-route repair, GDS
and a whole sign-off run on this floorplan have no figures yet.

The route was made again with rounds 0 to 20 and finished in the next pass (record "Third routing pass").
