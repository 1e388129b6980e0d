# Detailed routing rounds
# On the three-row floorplan, rounds past the tenth took 10 to 16 minutes each at 8 threads, held up by one
# region, and the count fell only from 194 to 190 over rounds 19 to 21 (record "Second routing pass").
set droute_iterations 20
