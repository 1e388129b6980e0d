# Mend a routed database on its extracted wires
#
# The resize stage repairs by the placement estimate, which reads some routed nets shorter than they are: on
# the resize run 3 pins stayed over 1.5 ns at ss, 1 over its capacitance limit and 1 SRAM input over the
# view's 0.5 ns, each on the extracted route. The routes before it also left markers, most of them signal
# wires against held clock wires beside cells that a repair had changed, and antenna faults that one round of
# diodes did not clear. This stage reads the extracted route, repairs the electrical faults that it shows,
# buffers each SRAM input that stays over its limit beside the pin, and writes the change together with the
# nets of every marker of the router's own check, clock nets among them, and of every antenna fault, for a
# route around the held wires.
#
# MEND_FROM names the routed database under the output folder, MEND_RC the extracted parasitics of that
# database, and MEND_TO the change that this stage writes.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/abutment.tcl
set stage_db $::env(MEND_FROM)
source $::env(FLOW_DIR)/clocked.tcl
set tag [file tail $::env(MEND_TO)]

# List the router's markers on the routed wires. Markers on li1 lie inside cells, which the route does not
# draw. Nets with a non-default rule (the clock trunk) keep their wires: the check holds them to the rule's
# wider spacing, which no other net breaks.
set marker_report $out/reports/$tag.markers.rpt
drt::check_drc -output_file $marker_report
set markers 0
set marked {}
set handle [open $marker_report]
set text [read $handle]
close $handle
foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $entry -> sources] || ![regexp {on Layer (\S+)} $entry -> layer]} {
        error "mend: unparsed marker in $marker_report: $entry"
    }
    if {$layer eq "li1"} continue
    incr markers
    foreach source [split [string trim $sources]] {
        if {![string match net:* $source]} continue
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "mend: marker net $name is not in the database" }
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts "mend: $name has a non-default rule and keeps its wires"
            continue
        }
        lappend marked $name
    }
}
set marked [lsort -unique $marked]
puts "mend: $markers markers above li1, [llength $marked] nets among their sources"

# Read each corner's extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $out/$::env(MEND_RC)_$corner.spef
}
set stage ${tag}_before
set parasitics extracted
source $::env(FLOW_DIR)/report.tcl

# Keep the clock tree's cells, the registers and their masters as they are
source $::env(FLOW_DIR)/frozen.tcl
set clock_nets [hold_clock_nets]
set before [net_pins]
set masters [cell_masters]

# MEND_ELECTRICAL=0 leaves slew and capacitance to the stage before, for a route whose changes would fall in
# the congested region east of the middle macro row, where a route around held wires does not converge.
set electrical [expr {[info exists ::env(MEND_ELECTRICAL)] ? $::env(MEND_ELECTRICAL) : 1}]
if {$electrical} {
    # Repair slew and capacitance on the extracted wires with a small margin, since these figures are the
    # route's own. The nets that the repair creates have none (EST-0027): repair them by the placement
    # estimate, then read the extracted parasitics again.
    set mend_margin 5
    repair_design -slew_margin $mend_margin -cap_margin $mend_margin
    estimate_parasitics -placement
    repair_design -slew_margin $mend_margin -cap_margin $mend_margin
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$::env(MEND_RC)_$corner.spef
    }

    # Buffer each SRAM input still over its limit beside the pin, since its driver's wire, not the driver,
    # sets its slew. The buffer starts at the pin and is legalised with the other changes.
    set buffered 0
    set dbu [$block getDbUnitsPerMicron]
    set slew_report $out/reports/$tag.slew.rpt
    report_check_types -max_slew -violators > $slew_report
    set handle [open $slew_report]
    set lines [split [read $handle] "\n"]
    close $handle
    set sram_inputs [dict create]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
        dict set sram_inputs [get_full_name $pin] $pin
    }
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
        if {![dict exists $sram_inputs $name]} continue
        set pin [dict get $sram_inputs $name]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        set buffer mend_sram_buffer_$buffered
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin -location $location \
            -buffer_name $buffer -net_name ${buffer}_out
        puts "mend: $name at $slew ns, buffered by $buffer at $location"
        incr buffered
    }
    puts "mend: $buffered SRAM inputs buffered"
} else {
    puts "mend: slew and capacitance not repaired (MEND_ELECTRICAL=0)"
}

place_changes $masters $tag
set separated [fix_abutting $npc_pairs]
release_clock_nets $clock_nets

# Write the change: the nets whose pins changed, the marked nets and the nets over an antenna ratio
set changed [drop_changed_wires $before $tag]
set antennas [antenna_nets]
drop_wires [concat $marked $antennas]
puts "mend: [llength $changed] changed nets, [llength $marked] marked, [llength $antennas] over an antenna ratio"
write_change $out/$::env(MEND_TO) [concat $changed $marked $antennas] [concat [changed_cells $masters] $separated]
