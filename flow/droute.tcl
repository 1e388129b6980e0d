# Detailed routing

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/rounds.tcl
read_db $out/groute.odb
set_thread_count $route_threads

# Clear the congestion mark that the antenna rounds' incremental routes leave on the guides. The global route
# allows the few overflows in the SRAM pin tiles, and the router refuses marked guides (DRT-0352).
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {![$guide isCongested]} continue
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        incr cleared
    }
}
puts "droute: cleared the congestion mark on $cleared guides"

# Keep signals on met1 to met4, since met5 carries power only
set_routing_layers -signal [join $signal_layers -] -clock met3-met4
file mkdir $out/reports
detailed_route -output_drc $out/reports/droute.drc.rpt -droute_end_iter $droute_iterations -verbose 1
write_db $out/droute.odb
