Third routing pass
==================

This pass finishes the detailed route of the three-row floorplan from the global route of the second pass
(record "Second routing pass", run ``route-3 global``), streams it to GDS and signs it off whole. The flow ran
at eight threads with the scripts of commit 3bf285f; the detailed-routing stage there is the same as in commit
98f7d30 except for the cap of its rounds.

Detailed routing (``route-4``)
------------------------------

The second pass's detailed route was stopped by the end of a working session at round 22. The route was made
again from the same global route with rounds 0 to 20 (``flow/rounds.tcl``), and the count at the end of each
round repeated the earlier run's exactly:

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      51,523      7      1,971       14     435
1      30,783      8      1,610       15     347
2      28,461      9      1,288       16     284
3      9,426       10     900         17     284
4      4,188       11     674         18     262
5      2,826       12     542         19     194
6      2,184       13     483         20     192
=====  ==========  =====  ==========  =====  ==========

The route took 3 hours 40 minutes. It was made by the stage's earlier form, which went on to a round of
antenna repair; that process was stopped once it had written the route, and the route was kept as the
result of the present stage, whose commands up to that point are the same. The 192 remaining markers are 171 met1 spacing, 2 met2 spacing and 19 met1
shorts, all in one patch of about 220 by 80 um at x = 2,515 to 2,740 um, y = 1,105 to 1,181 um, where the
lanes' output nets (``g_link[*].u_lane.lane_data``) cross the framer's inputs east of the middle macro row.
In every round after the tenth, the router's progress lines stood still at one point for about ten minutes,
most likely on that patch; which worker it was has not been read.
The cause (pin density of the placement there, or the nets' guides) has not been read yet.

Routed database without post-route repair (``route-4``)
-------------------------------------------------------

The routed database went to GDS and its views without the post-route repair (``make flow-handoff
FINAL_FROM=droute``, 6 minutes) and was signed off whole (``signoff run signoff/lra.toml -D flow=build/flow-r0n
-j 8 --record``, 31 minutes). A first run at six jobs without ``--record`` was stopped before drc once the
post-route repair had failed; its figures up to lvs were the same. The recorded run wrote the first rows of
``runs/signoff.csv``. It ended "SIGNOFF OPEN lra (not signed off): 23 passed; open: routing, antenna, drc,
lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record". Results:

=============  ======  ======================================================================================
Check          Result  Figure
=============  ======  ======================================================================================
lock, design,  pass
size,
structure,
bench, equiv,
coverage,
crossings,
grid, macros,
placement,
rtl,
parasitics,
corners,
gatesim,
power,
exceptions,
constrained,
sdc, mutants,
goals
ir             pass    static, fed over the 162 VPWR and 164 VGND pin shapes on met5
clocks         pass    port registers and clock-pin slew within the limits (the pending row
                       ``lra:clocks`` had nothing left under it and was removed)
routing        fail    171 met1 and 2 met2 spacing markers, 18 met1 shorts, 8 shorts between nets, all in
                       the one patch above
antenna        fail    135 nets over the ratio, worst 596.42 against 400 on met2 at ``_53702_/A1``
electrical     fail    3,830 slew pins at ss (worst 6.392 ns at ``ANTENNA_231/DIODE``) and 300 capacitance
                       pins (``_32421_/Y`` 682.9 fF); 412 and 22 at tt, 88 and 9 at ff
slack          fail    setup -3.8416 ns at ss in func (``u_release.notice_crossing[0]_reg`` to the enable
                       of ``u_release.u_snapshot_gate``, 99 of 19,892 endpoints); hold -0.0465 ns at ff
                       (25 endpoints) and -0.0027 ns at tt (1 endpoint), at the lanes' ``read_desync``
                       registers
drc            fail    m1.2 145 and m2.2 2 in the routing patch; npc.2 15 spread over the die, cause not
                       read (the flow pads ``conb_1`` before each legalisation); SRAMs as black boxes,
                       density not checked
lvs            fail    6 shorts, all in the routing patch; SRAMs as black boxes
record         n/a     14 figures written to ``runs/signoff.csv``, not compared
=============  ======  ======================================================================================

The worst setup path runs through an ``inv_1`` that drives 0.516 pF with a 6.28 ns slew: a net that routing
made long, which the repair at global routing had met on its estimate. The flow's own timing of the same
parasitics (``flow-timing``) gave -3.858 ns at ss, +0.251 ns hold at ss, and -0.033 ns hold at ff.

Of the project's own checks on this database, the four-state simulation passed on the RTL, the synthesized
and the final netlist; the scan shift passed through all ten chains (9,625 flops, every bit compared); hold
buffers are 0.33% of cell area (201 cells); the floorplan check passed; clock insertion delay reached 3.51 ns
at ss (limit 3.5 ns) at ``g_link[4].u_rx.u_buffer.words[42]_reg``, and 1.33 ns at ff. Each self-test failed
its bad input as it should.

The router's read-back fault
----------------------------

Routing again on a routed database (post-route repair, antenna diodes) stops in round 0 with DRT-1010
("Unsupported non-orthogonal wire") on nets that the change did not touch. The refused nets whose wires were
decoded from the database (four) show only orthogonal segments, so the slanted segment is not in the database. The fault is known
in the router's public issue threads ("Detailled Router complains about 'Non orthogonal Routes' even though
there aren't any"). Each attempt stops at the first group of workers that meets such a net, so on a trial
route (two rounds of detailed routing, four threads) a loop that drops the refused nets' wires and routes again
needed more than twelve attempts: 47, 25, 16, 11, 10, 5, 4, 4, 2, 30, 14 and 9 nets, 74 minutes in all, and
did not finish. Every one of the 177 refused nets had a wire end with an extension (an extended end point, as
at most SRAM pins). ``flow/reroute.tcl`` therefore drops the wires of every net with such an end (1,624 on the
trial route, 1,602 on ``route-4``, in 5 seconds) before the route, and keeps the loop as a fallback; on the
trial route the router then ran without a refusal. These nets are routed again from their guides, which
costs routing effort at the SRAM faces.

On a routed database the router's rounds 0 to 2 route only the nets without wires and take the kept wires as
obstacles, and its normal repair starts at round 3. On the trial route, whose own count was 30,783, rounds 0
and 1 left 766,975 and 755,796 markers, so the repair stage now gets rounds 0 to 5. Antenna repair after
detailed routing is off for the same reason (each round is one more such route); antennas are repaired at
global routing only, and the sign-off's 135 antenna nets show that this is not enough.

Post-route repair (``route-4 repair``)
--------------------------------------

The repair stage (``flow/eco.tcl``, ``make flow-eco``) ran on ``route-4``. With both corners extracted in the
session it read -3.858 ns of setup at ss and -0.033 ns of hold at ff, the same as the views' timing. On those
parasitics ``repair_design`` resized 286 cells and inserted 45 buffers on 459 nets, ``repair_timing`` brought
setup to -0.647 ns on its estimate (19 endpoints, worst ``g_link[6].u_lane.read_data[6]_reg/D``) and hold to
+0.027 ns with 26 buffers. Detailed placement moved only the 83 new and the resized cells (56,590 held), and
1,514 nets whose pins changed lost their wires, with the 1,602 nets with an extended end point.

The route then failed. Rounds 0 to 2, which route only the nets without wires, ended with 751,636, 739,019 and
736,928 markers, and the router stopped with DRT-0206 (connectivity check) on 9,518 nets with pins that no
wire reached, before its repair rounds. The trial route (above) had shown the same jump. The cause has not
been found: the nets were routed from the guides of the incremental global route around about 60,000 kept
nets, and whether those guides or the kept wires block them has not been read. The final stage therefore
takes the detailed route by default (``FINAL_FROM=droute``); the repair stage stays in the flow as
``FINAL_FROM=eco`` and is an open item, so the setup, hold, slew and capacitance misses above stand.
