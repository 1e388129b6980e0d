# Detailed routing rounds
# On the three-row floorplan, rounds past the tenth took 10 to 16 minutes each at 8 threads, held up by one
# region, and the count fell only from 194 to 190 over rounds 19 to 21 (record "Second routing pass"). The
# post-route repair routes again on the routed database. There the router's rounds 0 to 2 route only the
# nets without wires, around the kept wires, and repair begins at round 3, so the repair gets rounds 0 to 5.
# Antenna repair after detailed routing is off: each round is one more route on the routed database, which
# the router's read-back fault (flow/reroute.tcl) makes slow; antennas are repaired at global routing.
set droute_iterations 20
set droute_repair_iterations 5
set antenna_rounds 0
