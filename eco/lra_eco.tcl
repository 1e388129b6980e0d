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

# Keep the clock tree, the macros and the registers as they are. Repair may not pick a register, latch,
# clock gate or clock buffer as a new master, so none of them is resized; marking the cells dont_touch
# instead stops buffering in front of their data pins (RSZ-3006).
set_dont_use [get_lib_cells {*__df* *__edf* *__sdf* *__dlx* *__dlr* *__dlclkp* *__sdlclkp* *__clkbuf* *__clkinv* *__clkdlybuf*}]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
puts "lra_eco: [llength $clock_nets] clock nets held"

# Note pins and masters before the change
remove_fillers
set before [net_pins]
set masters [cell_masters]

# Repair to the production limits: 1.0 ns of transition, and hold against 60 ps of uncertainty with 50 ps of
# margin, since sign-off read fast-corner hold 27 ps worse than the flow on the closing route
set eco_hold_margin 0.05
global_route -start_incremental
repair_design
# The nets that the repair creates have no extracted parasitics and are timed as if they had no wire
# (EST-0027), which gave the base's repair clkbuf_1 repeaters on nets of up to 1.6 mm. Repair once more by the
# placement estimate, under which those nets show their length, then read the extracted parasitics again for
# the timing repair.
estimate_parasitics -placement
repair_design
read_spef -corner slow $out/views/lra_ss.spef
read_spef -corner fast $out/views/lra_ff.spef
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
place_changes $masters lra_eco
set separated [fix_abutting $npc_pairs]
foreach net $clock_nets { $net setDoNotTouch 0 }

# Count what changed against the base without its fill
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "lra_eco: $added cells added, $removed removed, $resized resized, against [dict size $masters] cells of the base"

# Write the change for the route of its nets around the held wires
set changed [drop_changed_wires $before lra_eco]
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/lra_eco.congestion.rpt
set antennas [antenna_nets]
drop_wires $antennas
write_change $eco_out/lra_eco_placed [concat $changed $antennas] [concat [changed_cells $masters] $separated]
