# Post-route repair

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/rounds.tcl
source $::env(FLOW_DIR)/reroute.tcl
read_db $out/droute.odb
set_dont_use [get_lib_cells $repair_dont_use]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
source $::env(FLOW_DIR)/parasitics.tcl
set block [ord::get_db_block]
file mkdir $out/reports

# Extract each corner from the routed wires
define_process_corner -ext_model_index 0 routed
foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_$corner.spef
}
set stage routed
set parasitics extracted
source $::env(FLOW_DIR)/report.tcl

# Note each net's pins (cell, master, orientation and place) before the repair
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold on the extracted wires, and place the new cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
# Hold every cell that the repair left as it was, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells held, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route those nets again
set after [net_pins]
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
}
puts "eco: $changed nets changed"
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco.congestion.rpt
set_thread_count $route_threads
drop_extended_wires
route_again $out/reports/eco.drc.rpt $droute_repair_iterations

# Mend the antenna faults that the new wires left
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    incr round
    repair_antennas $antenna_diode -ratio_margin 10
    route_again $out/reports/eco.drc.rpt $droute_repair_iterations
}
check_antennas -report_file $out/reports/eco.antenna.rpt

write_db $out/eco.odb
