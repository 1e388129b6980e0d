# Post-route repair

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/abutment.tcl
set stage_db droute
source $::env(FLOW_DIR)/clocked.tcl

# Read each corner's parasitics of the detailed route
foreach corner {slow fast} {
    read_spef -corner $corner $out/droute_$corner.spef
}
set stage routed
set parasitics extracted
source $::env(FLOW_DIR)/report.tcl

# Note pins and masters before the repair
set before [net_pins]
set masters [cell_masters]

# Protect the detailed route's antenna faults with diodes while every net still has its wires, so that the
# route of the changed nets starts with them in place
set antennas [antenna_nets]
repair_antennas $antenna_diode -ratio_margin 10

# Resize the clock trunk's inverters, which the tree builds as clkinv_16. On the closing route the lane read
# gates' branch reached 3.63 ns of insertion at ss. These masters, chosen by timing one swap at a time on that
# extracted route at ss, gave 3.35 ns, kept the spread of arrivals within 0.1 ns of before, and left the worst
# setup path 90 ps better. Hold at ff was not timed with them; the hold repair below follows them.
set trunk_masters {
    clk_trunk_root inv_16
    clk_trunk_north_east_0 bufinv_16
    clk_trunk_north_east_1 inv_12
    clk_trunk_north_west_0 inv_12
    clk_trunk_north_west_1 bufinv_16
    clk_trunk_south_east_0 bufinv_8
    clk_trunk_south_east_1 bufinv_16
    clk_trunk_south_west_0 inv_12
    clk_trunk_south_west_1 inv_12
}
foreach {name master} $trunk_masters {
    replace_cell [get_cells $name] sky130_fd_sc_hd__$master
}

# Repair slew, setup and hold on the extracted wires, and place the new cells. Slew is repaired 5% under the
# production revision's 1.0 ns, for the nets that the route of the changes lengthens, and hold with 70 ps,
# which covers the production revision's 20 ps of added uncertainty and the 27 ps by which sign-off read
# fast-corner hold worse than the flow on the closing route.
set eco_slew_margin $::env(ECO_SLEW_MARGIN)
set eco_setup_margin 0.05
set eco_hold_margin 0.07
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
place_changes $masters eco

# Separate the cell pairs that break npc.2 where they abut
set separated [fix_abutting $npc_pairs]
puts "eco: [count_abutting $npc_pairs] listed pairs still abut"
set changed [drop_changed_wires $before eco]
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco.congestion.rpt

# Route again the nets of the detailed route's markers and antenna faults too
set markers [marker_nets $out/reports/droute.drc.rpt]
drop_wires [concat $markers $antennas]
puts "eco: [llength $markers] nets in markers, [llength $antennas] nets over an antenna ratio"
write_change $out/eco_placed [concat $changed $markers $antennas] [concat [changed_cells $masters] $separated]
