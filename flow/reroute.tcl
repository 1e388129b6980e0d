# Detailed routing on a routed database
#
# Reading back some of its own wires, the detailed router stops with DRT-1010 ("unsupported non-orthogonal
# wire") on nets that the change did not touch; the wires in the database are orthogonal. On a trial route
# every one of the 177 refused nets had a wire end with an extension (an extended end point), which most SRAM
# pin connections have, and each attempt found only the refused nets of the regions it reached (10 to 47).
# So the wires of all nets with an extended end point are dropped first and routed again from their guides;
# any net still refused loses its wires too, and the route is tried again, at most twenty times. Every
# refused net is named in the log.

# Drop the wires of every signal net whose wire has an extended end point
proc drop_extended_wires {} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set extended 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                set extended 1
                break
            }
        }
        rename $decoder ""
        if {$extended} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    puts "reroute: wires of $dropped nets with an extended end point dropped"
    return $dropped
}
proc route_again {report iterations} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
        set text [utl::redirectStringEnd]
        set refused {}
        foreach line [split $text "\n"] {
            if {[regexp {^\[ERROR DRT-1010\] (.*) on net (\S+)$} $line -> what name]} {
                puts "reroute: attempt $attempt, DRT-1010 refused $what on net $name"
                lappend refused $name
            } else {
                puts $line
            }
        }
        if {!$failed} {
            return
        }
        if {[llength $refused] == 0} {
            error "reroute: detailed_route failed: $message"
        }
        set refused [lsort -unique $refused]
        foreach name $refused {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "reroute: refused net $name is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "reroute: attempt $attempt, wires of [llength $refused] refused nets dropped, routing again"
    }
    error "reroute: detailed_route still refused wires after twenty attempts"
}
