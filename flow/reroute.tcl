# Detailed routing on a routed database
#
# Reading back some of its own wires (a jog at an SRAM or cell pin followed by an extension), the detailed
# router stops with DRT-1010 ("unsupported non-orthogonal wire") on nets that the change did not touch; the
# wires in the database are orthogonal. Each refused net loses its wires and is routed again from its guides,
# and the route is tried again, at most twenty times. Every refused net is named in the log.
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
