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

# Keep the clock tree's cells and wires as they are. Only the clock nets are held: the masters stay open to
# this repair, which places clock buffers as repeaters of data nets.
source $::env(FLOW_DIR)/frozen.tcl
set clock_nets [hold_clock_nets]

set before [net_pins]
set masters [cell_masters]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
place_changes $masters resize
set separated [fix_abutting $npc_pairs]
release_clock_nets $clock_nets

lassign [count_changes $masters] added removed resized
puts "resize: $added cells added, $resized resized"
set changed [drop_changed_wires $before resize]
write_change $out/resize_placed $changed [concat [changed_cells $masters] $separated]
