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

# Protect the detailed route's antenna faults with diodes while every net still has its wires, so that the
# route of the changed nets starts with them in place
set antennas [antenna_nets]
repair_antennas $antenna_diode -ratio_margin 10

# Port registers: the first register after each data input and the last before each output. Sign-off holds
# their clock arrivals within 0.5 ns of the mean arrival of all registers at every corner.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} { lappend data_inputs $port }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
if {[dict size $port_registers] == 0} { error "eco: no port register found" }

# The latest register clock arrival at ss, the spread of all arrivals, and the largest distance of a port
# register's arrival from the mean, in ns
proc slow_arrivals {} {
    global port_registers
    set values {}
    set ports {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set value [expr {1e9 * [dict get $corners slow]}]
        lappend values $value
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend ports $value }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set off [expr {max([tcl::mathfunc::max {*}$ports] - $mean, $mean - [tcl::mathfunc::min {*}$ports])}]
    return [list [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $off]
}

# Whether arrivals a are better than arrivals b: first the port registers' excess over a target 0.1 ns inside
# sign-off's 0.5 ns, which leaves room for the route of the resized cells' nets, then the latest arrival, with
# the spread kept within its bound and the latest arrival within 3.4 ns (the specification's 3.5 ns less 0.1)
# or not later than before
proc better_arrivals {a b} {
    global spread_bound
    lassign $a latest spread off
    lassign $b best_latest best_spread best_off
    set excess [expr {max(0.0, $off - 0.4)}]
    set best_excess [expr {max(0.0, $best_off - 0.4)}]
    if {$spread > $spread_bound || $latest > max(3.4, $best_latest)} { return 0 }
    if {$excess < $best_excess - 0.001} { return 1 }
    return [expr {$excess <= $best_excess + 0.001 && $latest < $best_latest}]
}

# Size the clock trunk's inverters, which the tree builds as clkinv_16, and the buffers at the heads of the
# branches that clock port registers (taps and gated roots, built as clkbuf_16), on the extracted wires at ss.
# Each in turn, the trunk root first, then the spine, the branch heads and the spine again, takes the master
# that gives the best arrivals by the order above; the spread of arrivals may grow by at most 0.1 ns. On the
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
set inverters {inv_12 inv_16 bufinv_8 bufinv_16 clkinv_16}
set buffers {clkbuf_8 clkbuf_16 buf_12 buf_16}
set trunk [concat clk_trunk_root [lsort $spine]]
set sized [concat [lmap name $trunk {list $name $inverters}] [lmap name [lsort [dict keys $heads]] {list $name $buffers}] \
    [lmap name [lsort $spine] {list $name $inverters}]]
set arrivals [slow_arrivals]
lassign $arrivals latest spread off
set spread_bound [expr {$spread + 0.1}]
puts [format "eco: trunk of %d inverters and %d branch heads over %d port registers, latest arrival %.3f ns, spread %.3f ns, port registers within %.3f ns of the mean at ss" \
    [llength $trunk] [dict size $heads] [dict size $port_registers] $latest $spread $off]
foreach item $sized {
    lassign $item name candidates
    set best [get_property [get_cells $name] ref_name]
    foreach master $candidates {
        replace_cell [get_cells $name] sky130_fd_sc_hd__$master
        set trial [slow_arrivals]
        if {[better_arrivals $trial $arrivals]} {
            set arrivals $trial
            set best sky130_fd_sc_hd__$master
        }
    }
    replace_cell [get_cells $name] $best
    puts [format "eco: %s takes %s, latest arrival %.3f ns, port registers within %.3f ns" $name $best [lindex $arrivals 0] [lindex $arrivals 2]]
}
lassign [slow_arrivals] latest spread off
puts [format "eco: trunk sized, latest arrival %.3f ns, spread %.3f ns, port registers within %.3f ns of the mean at ss" $latest $spread $off]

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
