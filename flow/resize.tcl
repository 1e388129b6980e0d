# Resize the drivers of the repaired route's long nets
#
# The post-route repair reads extracted parasitics, which the nets that it creates do not have: it times them
# with wire-load models (EST-0027), as if they had no wire, and so gave repeaters of 0.3 to 1.6 mm nets the
# smallest masters. This stage times every net by its placement estimate, under which those nets show their
# length, repairs slew and capacitance with the placement's margin, places the changed cells, and writes the
# change for a route of its nets around the held wires.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/abutment.tcl
set stage_db eco
source $::env(FLOW_DIR)/clocked.tcl
set stage resize_before
set parasitics placement
source $::env(FLOW_DIR)/report.tcl

# Keep the clock tree's cells and wires as they are
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}

set before [net_pins]
set masters [cell_masters]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
place_changes $masters resize
set separated [fix_abutting $npc_pairs]
foreach net $clock_nets { $net setDoNotTouch 0 }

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
puts "resize: $added cells added, $resized resized"
set changed [drop_changed_wires $before resize]
write_change $out/resize_placed $changed [concat [changed_cells $masters] $separated]
