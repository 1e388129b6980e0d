# Production revision lra_eco

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/abutment.tcl
set stage_db final
source $::env(FLOW_DIR)/clocked.tcl
set eco_out $out/eco
file mkdir $eco_out

# Read the base's extracted parasitics, each corner written in a session of its own
read_spef -corner slow $out/views/lra_ss.spef
read_spef -corner fast $out/views/lra_ff.spef
set stage lra_eco_base
set parasitics extracted
source $::env(FLOW_DIR)/report.tcl

# Keep the clock tree, the macros and the registers as they are
source $::env(FLOW_DIR)/frozen.tcl
freeze_masters
set clock_nets [hold_clock_nets]
puts "lra_eco: [llength $clock_nets] clock nets held"

# Note pins and masters before the change
remove_fillers
set before [net_pins]
set masters [cell_masters]

# Repair to the production limits: 1.0 ns of transition, and hold against 60 ps of uncertainty with 50 ps of
# margin, since sign-off read fast-corner hold 27 ps worse than the flow on the closing route. Slew and
# capacitance keep 5% of margin: repaired to the limit itself, 915 pins on 120 nets ended 1.0 to 1.27 ns
# after the route of every signal net (record "Repeaters sized without wires"). A margin of 10% changed
# 1,062 cells on that base, which with the route's diodes would pass the 3% bound; 5% changed 474.
set eco_hold_margin 0.05
set eco_slew_margin 5
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
# The nets that the repair creates have no extracted parasitics and are timed as if they had no wire
# (EST-0027), which gave the base's repair clkbuf_1 repeaters on nets of up to 1.6 mm. Repair once more by the
# placement estimate, under which those nets show their length. It comes last, as in the base's post-route
# repair: the setup repair after it stopped on GRT-0703 (a pin that the incremental global route does not
# reach) on the ddcb700 build.
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
place_changes $masters lra_eco
set separated [fix_abutting $npc_pairs]
release_clock_nets $clock_nets

# Count what changed against the base without its fill
lassign [count_changes $masters] added removed resized
puts "lra_eco: $added cells added, $removed removed, $resized resized, against [dict size $masters] cells of the base"

# Write the change for the route of its nets around the held wires
set changed [drop_changed_wires $before lra_eco]
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/lra_eco.congestion.rpt
set antennas [antenna_nets]
drop_wires $antennas
write_change $eco_out/lra_eco_placed [concat $changed $antennas] [concat [changed_cells $masters] $separated]
