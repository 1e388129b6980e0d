# Detailed routing on a routed database

# Note each net's pins (cell, master, orientation and place)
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

# Note each cell's master
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalise the new and resized cells, holding every cell that kept its master where it stands
proc place_changes {masters tag} {
    set block [ord::get_db_block]

    # Free the diodes that abut a tie cell, since the router's antenna repair places them without the tie
    # cell's padding (npc.2)
    set tie_edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set box [$inst getBBox]
        dict set tie_edges "[$box yMin] [$box xMin]" 1
        dict set tie_edges "[$box yMin] [$box xMax]" 1
    }
    set freed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
        set box [$inst getBBox]
        if {[dict exists $tie_edges "[$box yMin] [$box xMax]"] || [dict exists $tie_edges "[$box yMin] [$box xMin]"]} {
            lappend freed [$inst getName]
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {$name in $freed} continue
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "$tag: [llength $locked] cells held, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $freed] diodes beside tie cells freed"
    # Pad and2_0 only while the changed cells are legalised, since the placement stages did not pad it and
    # the placement check would fail on every held one that abuts a neighbour
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Drop the wires of every net whose pins changed or moved
proc drop_changed_wires {before tag} {
    set after [net_pins]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend changed $name
        }
    }
    puts "$tag: [llength $changed] nets changed"
    return $changed
}

# Name the cells that were added or took another master
proc changed_cells {masters} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend cells $name
        }
    }
    return $cells
}

# Count the cells added, removed and resized against the masters noted before a change
proc count_changes {masters} {
    set block [ord::get_db_block]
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
    return [list $added $removed $resized]
}

# List the markers of a detailed router's report, each as its layer and its source nets. The sources are split
# as text, since a Tcl list would drop the escapes of bracketed net names (net:a\[3\]).
proc read_markers {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {srcs:([^\n]*)} $entry -> sources] || ![regexp {on Layer (\S+)} $entry -> layer]} {
            error "reroute: unparsed marker in $report: $entry"
        }
        set nets {}
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
        }
        lappend markers [list $layer $nets]
    }
    return $markers
}

# Name the nets in a detailed router's marker report
proc marker_nets {report} {
    set nets {}
    foreach marker [read_markers $report] {
        lappend nets {*}[lindex $marker 1]
    }
    return [lsort -unique $nets]
}

# Name the nets over an antenna ratio
proc antenna_nets {} {
    set report [file join $::out reports antenna_nets.rpt]
    check_antennas -report_file $report
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (\S+)$} $line -> name]} { lappend nets $name }
    }
    close $handle
    return $nets
}

# Drop the wires of the named nets
proc drop_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "reroute: net $name is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Write the placed change for the routing session: its DEF, the nets to route and the changed cells
proc write_change {path nets cells} {
    write_def $path.def
    set handle [open $path.nets w]
    puts $handle [join [lsort -unique $nets] "\n"]
    close $handle
    set handle [open $path.cells w]
    puts $handle [join [lsort -unique $cells] "\n"]
    close $handle
    puts "reroute: [llength [lsort -unique $nets]] nets to route, [llength [lsort -unique $cells]] cells changed"
}
