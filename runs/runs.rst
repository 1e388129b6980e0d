Runs
====

==================  =========  ============  ==================  =========  =================  ==========  ==========  ===============
Run                 Commit     Stage         Setup WNS (ss, ns)  TNS (ns)   Hold WNS (ff, ns)  Overflow    DRC         Cell area (um2)
==================  =========  ============  ==================  =========  =================  ==========  ==========  ===============
synth, EB_DEPTH 16  2b3e7be    synthesis     not timed           not timed  not timed          not routed  not routed  494,700
synth, EB_DEPTH 8   2b3e7be    synthesis     not timed           not timed  not timed          not routed  not routed  420,400
place-1             707af3e    placement     -0.111              -0.349     +0.126             not kept    not routed  537,672
place-2             03e55c5    placement     +0.113              0          +0.093             5,390       not routed  539,434
place-3             f39fa51    placement     -0.029              -0.058     +0.122             5,212       not routed  536,173
place-4             1f03cdf    placement     -0.007              -0.007     +0.059             4,231       not routed  543,913
route-1             1f03cdf    detail route  -0.323              not read   not read           0           1,728       not read
route-2             1f03cdf    GDS           -2.602              -155.5     -0.194             0           8,722       not read
place-5             0a817a8    placement     +0.111              0          +0.059             32,806      not routed  552,243
place-6             0a817a8    placement     -0.114              -0.395     +0.059             5,066       not routed  555,112
route-3 tree        5857d3c    clock tree    +0.025              0          +0.022             not routed  not routed  588,019
route-3 global      31b7091    global route  -0.881              -23.5      +0.021             25          not routed  not read
route-3 detail      98f7d30    detail route  not read            not read   not read           25          190         601,626
route-4             3bf285f    GDS           -3.842              -119.3     -0.047             25          192         616,515
route-4 repair      3bf285f    repair        -0.647 (estimate)   -1.3       not routed         25          not routed  not read
edge placed         26c1f46    placement     -0.173              -0.822     +0.059             not read    not routed  573,513
edge global         26c1f46    global route  -4.459              -36.8      -0.070             0           not routed  618,404
timing placed       26c1f46    placement     +0.023              0          +0.059             not read    not routed  551,513
timing tree         26c1f46    clock tree    +0.096              0          +0.013             not routed  not routed  587,512
timing global       26c1f46    global route  +0.020              0          +0.005             0           not routed  606,244
closing             73255bf    GDS           -0.187              -0.187     -0.092             0           1           624,051
closing lra_eco     73255bf    ECO, GDS      -0.336              not read   -0.058             0           30          628,027
release             765e792    GDS           -0.464              -1.510     +0.041             0           15          631,788
resize              56df1de    GDS           +0.090              0          +0.042             0           26          632,250
resize lra_eco      56df1de    ECO, GDS      +0.069              0          +0.039             0           22          635,951
mend                29fc4f7    GDS           +0.090              0          +0.042             0           0           632,284
mend lra_eco        2980331    ECO, GDS      -0.017              -0.017     +0.032             0           0           637,858
close lra_eco       90c86ce    ECO rounds    +0.096              0          +0.035             0           7           not read
setup lra_eco       6f0bef0    ECO, GDS      +0.130              0          +0.032             0           0           637,873
clean               d7b206a    GDS           +0.090              0          +0.042             0           0           632,284
keep lra_eco        9675059    ECO, GDS      +0.130              0          +0.032             0           0           637,902
release-1           ca6e553    GDS           +0.090              0          +0.042             0           0           632,284
release-1 lra_eco   ca6e553    ECO, GDS      +0.130              0          +0.032             0           0           637,902
pins global         537494a    global route  -0.243              -0.342     -0.128             0           not routed  602,524
pins routed         537494a    detail route  -0.560              -0.712     +0.003             0           0           621,325
pins mend           b3223df    mend rounds   not read            not read   not read           0           see record  not read
all-route 1         5c71fd7    repair route  -0.315              -5.338     -0.264             0           0           not read
all-route 2         d948d4a    repair route  not read            not read   not read           0           24          not read
all-route 3         cc4230d    repair route  not read            not read   not read           0           stopped     not read
all-route 4         ddcb700    repair route  -0.356              -0.356     -0.130             0           0           not read
all-route 4 final   ddcb700    GDS           -0.379              -0.379     -0.132             0           0           not read
all-route 5         (53b108a)  repair route  -0.413              -0.413     -0.230             0           20          not read
all-route 6         53b108a    repair route  -0.665              -0.850     +0.004             0           20          not read
all-route 6 lra     99d60a8    GDS           +0.054              0          +0.057             0           0           637,722
all-route 6 eco     0d7c78e    ECO route     -0.303              -0.303     +0.048             0           6           643,147
all-route 6 mend    197757e    ECO mend 1    +0.034              0          -0.003             0           4           646,711
all-route 6 mend 2  a2fe0ae    ECO mend 2    -0.138              -0.138     +0.024             0           8           649,254
shift route         95825f5    repair route  +0.209              0          -0.127             0           26          not read
shift lra           db71418    GDS           +0.224              0          +0.054             0           16          639,736
trunk route         01d698b    repair route  -0.117              0          +0.018             0           19          638,281
trunk lra           88530af    GDS           +0.087              0          +0.051             0           0           638,435
trunk eco           d5b98e5    ECO route     +0.280              0          +0.045             0           7           not read
trunk eco mend      d5b98e5    ECO mend 1    +0.112              0          +0.047             0           9           not read
trunk eco mend 2    d5b98e5    ECO mend 2    +0.188              0          +0.048             0           10          not read
trunk eco mend 3    d5b98e5    ECO mend 3    +0.137              0          +0.050             0           569         not read
trunk eco mend 4    d5b98e5    ECO mend 4    +0.139              0          +0.050             0           406         not read
trunk eco mend 5    d5b98e5    ECO mend 5    +0.005              0          +0.050             0           339         not read
trunk lra_eco       d5b98e5    ECO, GDS      +0.200              0          +0.052             0           78          not read
both-edges lra      a728f98    GDS           +0.142              0          +0.053             0           1           642,778
antenna lra         ba57ae4    mend 2        +0.041              0          +0.052             0           137         665,251
antenna lra GDS     d290810    GDS           +0.139              0          +0.052             0           89          665,277
==================  =========  ============  ==================  =========  =================  ==========  ==========  ===============

Placement timing uses ideal clocks, and placement is detailed placement. Overflow is the three-round
global-route estimate after detailed placement, and for route-1 the full global route. route-1 ran from a
placement of the same flow with two differences that its record gives. Its setup figure is the repair at
global route, all on scan_en paths that no mode times, and its DRC figure is the detailed router's count
after round 10 of a run that was stopped. route-2 is the same global route with three rounds of detailed
routing, streamed to GDS and timed by sign-off on its extracted parasitics; its DRC figure is the router's
count. The cell area of the placement runs counts standard cells without taps after repair. route-3 is the three-row floorplan; its tree figures use placement parasitics and propagated
clocks, and its global-route figures are the repair's own at ss and ff on the routed estimate, before
antenna repair. route-4 is the same global route with detailed routing rounds 0 to 20, signed off whole without
post-route repair; its setup and hold figures are the sign-off's. route-4 repair is the repair stage's own estimate after its netlist
repair; its route stopped (DRT-0206). The edge and timing runs are trials of the closing flow on one synthesis
(record "Closing flow"): edge places without timing and repairs 15% under the slew limit, timing places
timing-driven and repairs a third under it, which commit 26c1f46 keeps; their scripts differ from that
commit's only in those settings. Records: "First synthesis and the elastic-buffer depth", "Placement runs",
"First routing pass", "First sign-off run", "Second routing pass", "Third routing pass", "Routing on a routed
database", "Closing flow", "Release run", "Repeaters sized without wires" and "Mending the routed
database", "Closing the production revision on its extracted wires", "Meeting the production revision's
setup by sizing", "The flow from an empty build folder", "Sizing drivers on their routed wires", "Release 1.0", "Registers at their pins" and "Routing every net after
the repair". The closing rows are the sign-off's figures of the closing run (flow at
26c1f46 through the detailed route, finished at 73255bf); their DRC figure is the router's count, and the
lra_eco row's hold is at 60 ps of uncertainty. The release rows are the sign-off's figures of the release run
(record "Release run": flow at 26c1f46 through the extraction of the detailed route, post-route repair and route
at 765e792, the rest at 77ba550); their DRC figure is the sign-off's routing check, since the router's own count
in a session with held wires also counts its conflicts with them (269). The resize rows are the sign-off's
figures of the resize run (record "Repeaters sized without wires": the release run's build through the
post-route repair and its route, the resize stage and the rest at 56df1de, ``lra``'s sign-off again at
6172f4a, ``lra_eco``'s at 6d32ea1); their DRC figure is the sign-off's routing check, and the lra_eco row's hold is
at 60 ps of uncertainty. The mend rows are the
sign-off's figures of the mend run (record "Mending the routed database": the resize run's build through the
resize stage, the two mend rounds and the rest of ``lra`` at 29fc4f7, ``lra_eco`` at 2980331); their DRC
figure is the sign-off's routing check, and the lra_eco row's hold is at 60 ps of uncertainty. The close lra_eco row is the closing rounds' attempt
(record "Closing the production revision on its extracted wires", on the mend run's build at 7ae024c to
90c86ce): its figures are those of a sign-off of round 10's database without ``--record``, the
DRC figure that sign-off's routing check (4 shorts among 7 entries), and the lra_eco row's hold is at 60 ps of
uncertainty; the flow does not take it. The setup lra_eco row is the sign-off's figures of the setup run
(record "Meeting the production revision's setup by sizing": the mend run's build through ``lra_eco``'s mend
rounds, then the setup round, fill, views and sign-off with ``--record`` at 6f0bef0); its DRC figure is the
sign-off's routing check, and its hold is at 60 ps of uncertainty. The keep lra_eco row is the sign-off's figures, without
``--record``, of the keep round on the setup run's build at 9675059 (record "Sizing drivers on their routed
wires"); its DRC figure is the sign-off's routing check, and its hold is at 60 ps of uncertainty. The release-1 rows are the sign-off's figures of the release run (record "Release 1.0": ``make signoff
SIGNOFF_ARGS=--record`` at ca6e553 in a build folder that began empty, whose earlier stages ran at e191b1b,
d7b206a and 205b3e1 in it); their DRC figure is the sign-off's routing check, and the lra_eco row's hold is at
60 ps of uncertainty. The clean row is the sign-off's figures of ``lra`` built from
an empty build folder (record "The flow from an empty build folder": ``make flow-handoff`` from e191b1b, the
clone brought to d7b206a while it ran, sign-off with ``--record`` at d7b206a); its DRC figure is the sign-off's
routing check. The pins rows are the build of the placement with the registers at their pins (record
"Registers at their pins"): its global route and its extracted detailed route by the flow's own reports, and
its mend rounds, which route only changed nets and left markers; no sign-off was run on it. The all-route rows
are the build of record "Routing every net after the repair", which ran from an empty build folder with the
placement of the pins rows, each row's route at its commit: their setup and hold figures are the first mend
round's reading of the extracted route, before its repair, and their DRC figure is the route's own count after
its antenna round; all-route 3 stopped when the antenna repair had moved cells of held nets. The all-route 4
final row is the flow's own timing of the final database on the views' parasitics (``func`` at ss and ff) and
the second mend round's route count; no sign-off was run on it. The all-route 5 row is the same folder's route after the post-route
repair with the working tree of 53b108a less its rule that holds the nets into clock gates (commit column in
brackets), stopped during the first mend's route; all-route 6 is the route at 53b108a. Their setup and hold
figures are the first mend round's reading of the extracted route, before its repair, and their DRC figure
is the route's own count after its antenna round. The all-route 6 lra row is the sign-off's figures of ``lra`` from the six mend
rounds at 99d60a8 (``signoff run signoff/lra.toml --record`` in the project folder); its DRC figure is the
sign-off's DRC check, and its cell area the sixth round's reading before its one buffer. The all-route 6 eco row is
``lra_eco``'s ECO on that ``lra`` and its route of every net, both run at 0d7c78e, and the all-route 6 mend and mend 2 rows its first and second mend rounds, whose routes of every net ran
at 197757e and a2fe0ae. Their setup and hold figures are the next mend round's reading of the extracted route before
its repair, with the production revision's hold uncertainty, and their DRC figure the route's own count
after its antenna round. None was filled or signed off: transition stood at 877, 466 and 323 pins over 1.0 ns
at ss (record "Routing every net after the repair").
The shift rows are main's build from an empty build folder after the bank assertion and the ``shift``
constraints changed (record "Timing scan_en in shift"). The shift route row is the post-route repair's route
of every net, with the first mend round's reading of its extraction and the route's own marker count. The
shift lra row is the sign-off's figures of the final database after eight mend rounds (``signoff run
signoff/lra.toml --record`` at db71418, which failed); its DRC figure is the sign-off's DRC count, all 16 at
one clock gate that the held route had put back with the wrong orientation.
The trunk rows are the same folder built again from the global route stage after the trunk's layers, its
sizing and the macros' met1 and met2 obstructions changed (record "Port registers on the trunk"). The trunk
route row is the post-route repair's route of every net (repair at 8ad49af), with the first mend round's
reading of its extraction and the route's own marker count; the trunk lra row is the sign-off's figures of the
final database after seven mend rounds (``signoff run signoff/lra.toml --record`` at 88530af, which passed); its DRC figure is the sign-off's
DRC count.
The trunk eco rows are ``lra_eco`` built on the trunk lra row's database (record "Production revision on
main"): the ECO's route of every net and its first two mend rounds, which route every net again, with the next
round's reading of each route's extraction before its repair (hold at 60 ps of uncertainty) and the route's
own marker count after its antenna round; and the third to fifth mend rounds' routes of their changed and
marked nets around the held wires, with the same readings. The trunk lra_eco row is the sign-off's figures of the filled database after
the setup and keep rounds from ``signoff run signoff/lra_eco.toml --only electrical,routing,slack,clocks,antenna``
at 206e7d2, which is no sign-off; its hold is at 60 ps of uncertainty and its DRC figure the routing check's
count. None was filled or signed off. Record "Clock edges at the trunk" holds trials of the
post-route repair and the clock tree stage that are not in the table.
The antenna lra row (stage mend 2) is the flow's own report at the second mend round's repair, on the first
round's extraction, of the build of record "Diodes counted as diffusion"; its DRC figure is the second round's
route's own marker count. The antenna lra GDS row is the sign-off's figures of the same build continued from
its third mend round and filled from the eighth (``signoff run signoff/lra.toml`` at d290810, without
``--record``, which failed routing, LVS, DRC and the recorded cell area); its DRC figure is the routing
check's count.
The both-edges lra row is the sign-off's figures of the build from an empty folder of record "Both clock
edges" (``signoff run signoff/lra.toml`` at a728f98, without ``--record``, which failed routing and LVS on one
short); its DRC figure is the routing check's count.
