# Global routing and antenna repair

source $::env(FLOW_DIR)/kit.tcl
set stage_db cts
source $::env(FLOW_DIR)/clocked.tcl

# Route the trunk from the root along the spine at double width and spacing. The taps' nets keep the default
# rule, because on them the rule added overflows in the channels without shortening the insertion.
create_ndr -name clock_trunk -width [list met3 $trunk_width met4 $trunk_width] -spacing [list met3 $trunk_spacing met4 $trunk_spacing]
foreach net [$block getNets] {
    if {[string match clk_trunk_*_out [$net getName]] && ![string match clk_trunk_tap_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        puts "groute: [$net getName] on the trunk rule"
    }
}

set dbu [$block getDbUnitsPerMicron]

# The clock tree's buffers, inverters, gates and diodes: every cell on a clock net but the registers and macros
proc clock_tree_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match *__*df* [$master getName]]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} { dict set cells $inst 1 }
        }
    }
    return [dict keys $cells]
}

# The length of a net's guides on li1, met1 and met2 in boxes longer than three routing tiles, in um. A pin
# needs one tile there, and the clock runs on met3 and met4.
proc low_guide_length {net} {
    global route_tile dbu
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set run [expr {max([$box dx], [$box dy])}]
        if {[[$guide getLayer] getName] in {li1 met1 met2} && $run > 3 * $route_tile * $dbu} { incr length $run }
    }
    return [expr {$length / double($dbu)}]
}

# Stop where a trunk or tap net has more than 150 um of such guides (about 250 ohm on met2 at ss, 0.1 ns at the
# spine's load): the root's stage took 0.9 ns on 960 um of met2
proc check_clock_layers {} {
    set nets 0
    set faults 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clk_trunk_*_out [$net getName]]} continue
        incr nets
        set length [low_guide_length $net]
        if {$length > 150} {
            incr faults
            puts [format "groute: %s has %.0f um of guides on li1, met1 and met2" [$net getName] $length]
        }
    }
    if {$nets == 0} { error "groute: no clock trunk net found" }
    if {$faults} { error "groute: $faults nets of the clock trunk and taps run on li1, met1 or met2" }
    puts "groute: the guides of $nets trunk and tap nets keep to met3 and met4 beyond their pins"
}

# The guides of the trunk and tap nets, and the cells on each: {net {cells} {{layer via_layer rect term jumper} ...}}
proc save_trunk_guides {} {
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clk_trunk_*_out [$net getName]]} continue
        set cells [lsort [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
        set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isConnectedToTerm] [$guide isJumper]}]
        lappend saved [list $net $cells $guides]
    }
    return $saved
}

# Put back the saved guides of each trunk or tap net that the antenna repair moved onto the low layers. Its
# incremental route, like the one above, leaves out the clock layers. A diode that the repair added to such a
# net goes, and the antenna fault is left to the repair on the detailed route, which diodes the routed nets.
proc restore_trunk_guides {saved} {
    global block
    set restored 0
    set diodes 0
    foreach item $saved {
        lassign $item net cells guides
        if {[low_guide_length $net] <= 150} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[lsearch -exact -sorted $cells [$inst getName]] >= 0} continue
            if {![string match *__diode_* [[$inst getMaster] getName]]} {
                error "groute: the antenna repair put [$inst getName] on [$net getName]"
            }
            odb::dbInst_destroy $inst
            incr diodes
        }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        foreach saved_guide $guides {
            lassign $saved_guide layer via_layer box term jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        incr restored
    }
    puts "groute: put back the guides of $restored trunk and tap nets, removing $diodes diodes from them"
}

# Keep met1 and met2 wires off the SRAMs' edges. A macro's obstructions on met1 and met2 stop 0.62 um inside its
# outline; the detailed router kept vias in that ring at the minimum spacing of 0.14 um from them, while sign-off
# reads the obstruction as wide metal, which needs 0.28 um (record "Port registers on the trunk"). An
# obstruction 0.3 um beyond each outline keeps the wires out of the ring. The pins are on met3 and met4.
set macro_clearance [expr {round(0.3 * $dbu)}]
set obstructions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {met1 met2} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[$box xMin] - $macro_clearance}] \
            [expr {[$box yMin] - $macro_clearance}] [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]
        incr obstructions
    }
}
puts "groute: $obstructions met1 and met2 obstructions over the macros"

# Route globally with room left on the lower layers for pin access.
# A macro edge blocks the vertical tracks of the whole routing tile that it enters, so the tiles holding the
# SRAM pins keep a few overflows that the detailed router resolves; the report lists them.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/reports/groute.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair what the routed wires broke, outside incremental routing, then route the nets of the moved cells.
# The placement estimate misses the layer and detour of long nets, which leave about 10,600 slew misses here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization -repair_tns 50
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
# The incremental route gives a net whose cells moved new guides without the clock layers: the trunk then ran
# 960 um on met2 from the root (1,278 ohm in one extracted segment) and the spine on met1 and met2, which put
# 0.9 ns into the root's stage at ss. The tree's buffers, inverters and gates stay where the tree put them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set tree_cells [clock_tree_cells]
foreach inst $tree_cells { $inst setPlacementStatus LOCKED }
global_route -start_incremental
detailed_placement
foreach inst $tree_cells { $inst setPlacementStatus PLACED }
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/groute.incremental.rpt
estimate_parasitics -global_routing

# Report before the antenna rounds, whose incremental routes leave the parasitic estimate stale
set stage groute
set parasitics global_routing
source $::env(FLOW_DIR)/report.tcl

# Protect long gate nets with diodes, leaving the trunk and tap nets on their layers
check_clock_layers
set trunk_guides [save_trunk_guides]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
restore_trunk_guides $trunk_guides
check_placement -verbose
check_clock_layers

write_db $out/groute.odb
