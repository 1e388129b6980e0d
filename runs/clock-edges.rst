Clock edges at the trunk
========================

The build of record "Port registers on the trunk" passed sign-off but failed the project's own clock insertion
check on the falling edge: 3.74 ns at ss against 3.5 ns, with the rising edge at 3.46 ns. This record reads
where the falling edge loses its time and tries two kinds of change, one in the post-route repair and one in
the clock tree stage. Neither was taken into the flow, and main's ``lra`` is still that build.

Both edges were read with ``make flow-clock-edges`` (``scripts/reading/clock_edges.tcl``), which reports the
late arrival at ss of each edge at every register and macro clock pin and walks the latest one back to the
clock pin. On the final database with the views' parasitics it gives the check's own figures, 3.463 ns for the
rising edge at ``g_link[2].u_lane.lane_data[31]_reg`` and 3.739 ns for the falling edge at
``g_link[0].u_lane.read_link_enabled_reg``; with a database that does not exist it stops with ``READING
FAIL``.

Where the falling edge loses time
---------------------------------

The falling edge's path on the final database, late arrivals at ss in ns:

=====================================================  ==========  =========  ==============
Pin                                                    Rise edge   Fall edge  Output slew
=====================================================  ==========  =========  ==============
``clk_trunk_root/A`` (``inv_12``)                      0.115       0.084
``clk_trunk_root/Y``                                   0.407       0.804      1.106
``clk_trunk_north_west_2/Y`` (``clkinv_16``)           1.210       1.831      0.549
``g_link[0].u_lane.u_read_gate.u_cell/GCLK``           1.749       2.445      0.175
``clkbuf_gate_33230_root_0/X``                         2.497       3.033      0.761
``g_link[0].u_lane.read_link_enabled_reg/CLK``         3.228       3.739
=====================================================  ==========  =========  ==============

The root's output carries the clock's falling edge as a rising transition. With ``inv_12`` at the root, which
the post-route repair chose for the rising edge, that transition takes 0.72 ns and leaves a 1.1 ns slew on the
root's net, against 0.29 ns for the other edge, and the spine inverter takes 0.21 ns longer on that slow
input. On the detailed route, before the repair, ``clkinv_16`` at the root took 0.55 ns on the rising edge and
0.48 ns on the falling one. The branch itself is long: the read gate of link 0 (``sdlclkp_1``) drives one
buffer that feeds five cluster buffers, three near lane 0 and two 1.4 mm to the east, so that buffer's net has
0.76 to 0.85 ns of slew.

Sizing for both edges
---------------------

Patch ``runs/trials/eco-both-edges.patch`` (against d5b98e5) makes the post-route repair's trunk sizing read
the later of both edges, on the late side as the check does, and then sizes the gates and buffers above the
latest register until that register's branch has none left to try. It was run as the post-route repair stage
on this build's detailed route and stopped before the route of its changes:

=====================================  ======================  =====================
Step                                   Latest, both edges      Port registers from
                                       (ns)                    the mean (ns)
=====================================  ======================  =====================
before sizing                          3.663                   0.505
trunk and branch heads sized           3.495                   0.347
gates and buffers of the latest        3.456                   0.347
branches sized
=====================================  ======================  =====================

The root kept ``clkinv_16``. Six cells above the latest registers were tried, and the read gate of link 0 took
``sdlclkp_2`` and two cluster buffers ``buf_12``. On the build of record "Port registers on the trunk" the
route of the repair's changes added 0.20 ns to the latest arrival (midway between early and late), so this
sizing would leave the check about 0.15 to 0.2 ns over, and the route was not run.

Clock tree trials
-----------------

The clock tree stage was run again from this build's placed database in a separate checkout, with each change
below applied to ``flow/cts.tcl`` and 3 threads instead of 8, and read by the same script on the placement
estimate. The stage at d5b98e5 gives 3.719 ns for the rising edge and 3.425 ns for the falling edge there.

=====================================================  ==========  =========  ================================
Change                                                 Rise edge   Fall edge  Latest register
                                                       (ns)        (ns)
=====================================================  ==========  =========  ================================
none (d5b98e5)                                         3.719       3.425      ``g_link[0]`` read registers
gates' root buffers for 5 clusters instead of 10       3.720       3.425      ``g_link[0]`` read registers
second root (``clkinv_16``) for the south spine        3.651       3.228      ``g_link[0]`` read registers
second root as ``clkinv_8``                            3.592       3.306      ``g_link[3]`` lane registers
roots at the centre of their clusters                  5.107       3.904      ``g_link[0]`` read registers
second root and copies of the far gates                3.767       3.374      ``g_link[7]`` lane registers
=====================================================  ==========  =========  ================================

A second root at the clock pin halves the loads of the root's net: its slew fell from 0.83 to 0.60 ns, while
the clock pin's own net, now with two inverters, came 0.14 ns later. The root buffers at the clusters' centre
moved the long wire onto the gate's output, whose slew rose to 2.3 ns. Copying each large gate beside the part
of its buffers more than 600 um away (patch ``runs/trials/cts-gate-copies.patch``; the second root alone is
``runs/trials/cts-south-root.patch``) took link 0's read registers from 3.55 to 2.52 ns, but the copies hang
on the spine inverters, and the latest register moved to a lane gate behind a tap with 0.63 ns of slew. The
port registers' skew was not read on any trial, and none was routed.

The tree arrives late on both edges wherever a gate is behind a tap: root, spine, tap, gate, buffer and
cluster buffers make five or six stages of 0.45 to 0.85 ns each at ss. No trial brought both edges under
3.3 ns at the clock tree stage, which is what the route and the post-route repair's changes need below the
3.5 ns limit on this build. The check's miss stands, and a fix needs a new plan of the gated branches below
the spine, built from the clock tree stage on.
