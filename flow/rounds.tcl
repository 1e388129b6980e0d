# Detailed routing rounds
# On the three-row floorplan, rounds past the tenth took 10 to 16 minutes each at 8 threads, held up by one
# region, and the count fell only from 194 to 190 over rounds 19 to 21 (record "Second routing pass"). Later
# routes (antenna diodes, post-route repair) start from a routed database and get a few rounds only.
set droute_iterations 20
set droute_repair_iterations 4
set antenna_rounds 1
