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

# Number the antenna diodes without gaps, after the parasitics are read under their old names. The global
# route stage takes the diodes off the trunk and tap nets that its antenna repair moved, and repair_antennas
# then named a new diode after one that still stood and crashed on it (signal 11 in setDiodeLoc).
set diodes [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^ANTENNA_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach name $diodes { [$block findInst $name] rename eco_diode_$name }
set index 0
foreach name $diodes { [$block findInst eco_diode_$name] rename ANTENNA_[incr index] }
puts "eco: numbered $index antenna diodes from ANTENNA_1"

# Note pins and masters before the repair
set before [net_pins]
set masters [cell_masters]

# Name the detailed route's antenna faults, whose nets the route of every net after this stage repairs with
# jumpers and diodes on its global route before its detailed route. A diode repair here, on the detailed
# route, stopped in its incremental global route with GRT-0183 (heap underflow in the 3D maze route of a
# signal net) once the cell LEF no longer counted diodes as gates and the global route stage had added 13,873
# diodes.
set antennas [antenna_nets]

# Port registers, and the clock arrivals and sizing procedures
source $::env(FLOW_DIR)/clock_sizing.tcl
find_port_registers eco

# Size the clock trunk's inverters, which the tree builds as clkinv_16, and the buffers at the heads of the
# branches that clock port registers (taps and gated roots, built as clkbuf_16), on the extracted wires at ss.
# Each in turn, the trunk root first, then the spine, the branch heads and the spine again, takes the master
# that gives the best arrivals by the order of better_arrivals; the spread of arrivals may grow by at most 0.1 ns. On the
# closing route such swaps took the lane read gates' branch from 3.63 to 3.35 ns of insertion, and sizing for
# the latest arrival alone left the port registers 0.70 ns early to 0.51 ns late (record "Port registers on
# the trunk"). Hold at ff is not timed here; the hold repair below follows the swaps.
set spine {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_trunk_(north|south)_(east|west)_[0-9]+$} [$inst getName]]} { lappend spine [$inst getName] }
}
if {[$block findInst clk_trunk_root] eq "NULL" || [llength $spine] < 2} { error "eco: the clock trunk was not found" }
set heads {}
dict for {name -} $port_registers {
    set inst $name
    for {set level 0} {$level < 8} {incr level} {
        set clock_pin [lindex [get_pins -quiet $inst/CLK] 0]
        if {$clock_pin eq ""} { set clock_pin [lindex [get_pins $inst/* -filter "direction == input"] 0] }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {$driver eq ""} break
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {[regexp {^(clk_trunk_tap_[0-9]+|clkbuf_gate_[0-9]+_root_[0-9]+)$} $inst]} {
            dict set heads $inst 1
            break
        }
    }
}
set trunk [concat clk_trunk_root [lsort $spine]]
set sized [concat [lmap name $trunk {list $name $clock_inverters}] [lmap name [lsort [dict keys $heads]] {list $name $clock_buffers}] \
    [lmap name [lsort $spine] {list $name $clock_inverters}]]
set arrivals [slow_arrivals]
lassign $arrivals latest spread off
set spread_bound [expr {$spread + 0.1}]
puts [format "eco: trunk of %d inverters and %d branch heads over %d port registers, latest arrival %.3f ns, spread %.3f ns, port registers within %.3f ns of the mean at ss" \
    [llength $trunk] [dict size $heads] [dict size $port_registers] $latest $spread $off]
size_clock_cells eco $sized
lassign [slow_arrivals] latest spread off
puts [format "eco: trunk sized, latest arrival %.3f ns, spread %.3f ns, port registers within %.3f ns of the mean at ss" $latest $spread $off]

# Size the clock gates and buffers between the spine and the register of the latest arrival
size_latest_branches eco 0
lassign [slow_arrivals] latest spread off
puts [format "eco: latest branches sized, latest arrival %.3f ns, spread %.3f ns, port registers within %.3f ns of the mean at ss" $latest $spread $off]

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
# placement estimate, under which those nets show their length, with the clock nets held, as a stage after the
# route once did (record "Repeaters sized without wires"). It comes last: the setup repair after it stopped on
# GRT-0703 (a pin that the incremental global route does not reach). The estimate reads routed signal nets'
# slew low: on the final database of record "Port registers on the trunk", the extracted slew at ss of the
# 7,502 signal nets longer than 150 um was 1.33 times the estimate's (median), and 1.00 times with the signal
# wire's resistance and capacitance per micron scaled by 1.45 (record "Slew by estimate and by extraction").
# This pass therefore estimates with that scale and repairs to the production limit's margin.
# The figures scaled are met2's, from flow/parasitics.tcl.
set estimate_scale 1.45
set_wire_rc -signal -resistance [expr {$estimate_scale * 8.929e-04}] -capacitance [expr {$estimate_scale * 1.36233e-04}]
set clock_nets [hold_clock_nets]
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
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
