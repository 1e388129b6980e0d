# Post-route repair

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/abutment.tcl
source $::env(FLOW_DIR)/frozen.tcl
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

# Size the clock trunk's inverters, which the tree builds as clkinv_16, on the extracted wires at ss. Each in
# turn, root first, takes the master that gives the lowest latest register clock arrival, as long as the spread
# of arrivals grows by at most 0.1 ns. On the closing route such swaps took the lane read gates' branch from
# 3.63 to 3.35 ns of insertion. Hold at ff is not timed here; the hold repair below follows the swaps.
proc slow_arrivals {} {
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend values [expr {1e9 * [dict get $corners slow]}]
    }
    return [list [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set spine {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_trunk_(north|south)_(east|west)_[0-9]+$} [$inst getName]]} { lappend spine [$inst getName] }
}
if {[$block findInst clk_trunk_root] eq "NULL" || [llength $spine] < 2} { error "eco: the clock trunk was not found" }
set trunk [concat clk_trunk_root [lsort $spine]]
lassign [slow_arrivals] latest spread
set spread_bound [expr {$spread + 0.1}]
puts [format "eco: trunk of %d inverters, latest arrival %.3f ns, spread %.3f ns at ss" [llength $trunk] $latest $spread]
foreach name $trunk {
    set best [get_property [get_cells $name] ref_name]
    foreach master {inv_12 inv_16 bufinv_8 bufinv_16 clkinv_16} {
        replace_cell [get_cells $name] sky130_fd_sc_hd__$master
        lassign [slow_arrivals] trial trial_spread
        if {$trial < $latest && $trial_spread <= $spread_bound} {
            set latest $trial
            set best sky130_fd_sc_hd__$master
        }
    }
    replace_cell [get_cells $name] $best
    puts [format "eco: %s takes %s, latest arrival %.3f ns" $name $best $latest]
}
lassign [slow_arrivals] latest spread
puts [format "eco: trunk sized, latest arrival %.3f ns, spread %.3f ns at ss" $latest $spread]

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

# The nets that the repair creates have no extracted parasitics and are timed as if they had no wire
# (EST-0027), which gave repeaters of 0.3 to 1.6 mm nets the smallest masters. Repair once more by the
# placement estimate, under which those nets show their length, with the placement's margin and the clock nets
# held, as a stage after the route once did (record "Repeaters sized without wires"). It comes last: the
# setup repair after it stopped on GRT-0703 (a pin that the incremental global route does not reach).
set clock_nets [hold_clock_nets]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
release_clock_nets $clock_nets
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
