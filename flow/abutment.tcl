# Abutting cells that break npc.2

# Master pairs whose nitride poly cut layers leave a notch under 0.27 um where they abut, read from the cell
# layouts (and2_0's tab starts 0.16 um inside its left edge). The pairs hold in one mirror combination or
# more; any mirror is separated here.
set npc_pairs {
    {sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__conb_1}
    {sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__conb_1}
    {sky130_fd_sc_hd__a21boi_1 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__a21boi_2 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__a21boi_2 sky130_fd_sc_hd__conb_1}
    {sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__a311oi_1 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__a32oi_1 sky130_fd_sc_hd__and2_0}
    {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and3b_1}
    {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__buf_1}
    {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__clkbuf_1}
    {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0}
    {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_1}
    {sky130_fd_sc_hd__and3_1 sky130_fd_sc_hd__conb_1}
    {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0}
}

# Tell whether two neighbors, left then right, form one of the pairs
proc abut_bad_pair {pairs left right} {
    set left_master [[$left getMaster] getName]
    set right_master [[$right getMaster] getName]
    foreach pair $pairs {
        lassign $pair first second
        if {($first eq $left_master && $second eq $right_master) ||
            ($first eq $right_master && $second eq $left_master)} {
            return 1
        }
    }
    return 0
}

# Map every row to the spans that cells, halos and blockages take in it
proc abut_row_spans {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth] {}]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set xl [expr {$xl - [$halo xMin]}]
            set yl [expr {$yl - [$halo yMin]}]
            set xh [expr {$xh + [$halo xMax]}]
            set yh [expr {$yh + [$halo yMax]}]
        }
        lappend boxes [list $xl $yl $xh $yh $inst]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }

    # Enter single-row cells directly and sweep the rows only for macros and blockages
    set heights [lsort -integer -unique [lmap {y row} $rows {expr {[lindex $row 2] - $y}}]]
    set spans [dict create]
    foreach entry $boxes {
        lassign $entry xl yl xh yh inst
        if {[dict exists $rows $yl] && ($yh - $yl) in $heights} {
            dict lappend spans $yl [list $xl $xh $inst]
            continue
        }
        dict for {y row} $rows {
            if {[lindex $row 2] <= $yl || $y >= $yh} continue
            dict lappend spans $y [list $xl $xh $inst]
        }
    }
    dict for {y row} $rows {
        set sorted {}
        if {[dict exists $spans $y]} { set sorted [lsort -integer -index 0 [dict get $spans $y]] }
        dict set rows $y [lreplace $row 5 5 $sorted]
    }
    return $rows
}

# List the abutting pairs of one row as {left right} instance pairs
proc abut_row_pairs {pairs spans} {
    set found {}
    set previous {}
    foreach span $spans {
        lassign $span xl xh inst
        if {$previous ne ""} {
            lassign $previous pl ph pinst
            if {$ph == $xl && $pinst ne "" && $inst ne "" && [abut_bad_pair $pairs $pinst $inst]} {
                lappend found [list $pinst $inst]
            }
        }
        set previous $span
    }
    return $found
}

# Find the nearest legal spot for one cell in its row, or an empty list
proc abut_find_spot {pairs row inst reach} {
    lassign $row row_xl row_xh row_top row_orient site spans
    set box [$inst getBBox]
    set x0 [$box xMin]
    set width [expr {[$box xMax] - $x0}]
    set others [lsearch -all -inline -not -index 2 $spans $inst]
    for {set step 1} {$step <= $reach} {incr step} {
        foreach sign {1 -1} {
            set xl [expr {$x0 + $sign * $step * $site}]
            set xh [expr {$xl + $width}]
            if {$xl < $row_xl || $xh > $row_xh} continue
            set clear 1
            set left {}
            set right {}
            foreach span $others {
                lassign $span sl sh other
                if {$sh <= $xl} {
                    if {$sh == $xl} { set left $other }
                    continue
                }
                if {$sl >= $xh} {
                    if {$sl == $xh} { set right $other }
                    break
                }
                set clear 0
                break
            }
            if {!$clear} continue
            if {$left ne "" && [abut_bad_pair $pairs $left $inst]} continue
            if {$right ne "" && [abut_bad_pair $pairs $inst $right]} continue
            return [list $xl [expr {$sign * $step}]]
        }
    }
    return {}
}

# Count the abutting pairs in the whole block
proc count_abutting {pairs} {
    set count 0
    dict for {y row} [abut_row_spans] {
        incr count [llength [abut_row_pairs $pairs [lindex $row 5]]]
    }
    return $count
}

# Move one cell of every abutting pair into free space in its own row, keeping its orientation, and return the
# moved cells
proc fix_abutting {pairs {reach 40}} {
    set block [ord::get_db_block]
    set rows [abut_row_spans]
    set found {}
    dict for {y row} $rows {
        foreach pair [abut_row_pairs $pairs [lindex $row 5]] {
            lappend found [linsert $pair end $y]
        }
    }
    puts "fix_abutting: [llength $found] abutting pairs"

    set moved {}
    set failed 0
    foreach entry $found {
        lassign $entry left right y
        set row [dict get $rows $y]

        # Skip a pair that an earlier move has already split
        if {[[$left getBBox] xMax] != [[$right getBBox] xMin]} continue

        # Prefer the shorter move, then the cell with fewer nets
        set best {}
        foreach inst [list $left $right] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set spot [abut_find_spot $pairs $row $inst $reach]
            if {$spot eq ""} continue
            set cost [list [expr {abs([lindex $spot 1])}] [llength [$inst getITerms]]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 2 0] ||
                ([lindex $cost 0] == [lindex $best 2 0] && [lindex $cost 1] < [lindex $best 2 1])} {
                set best [list $inst [lindex $spot 0] $cost]
            }
        }
        if {$best eq ""} {
            puts "fix_abutting: no free spot within $reach sites for [$left getName] and [$right getName]"
            incr failed
            continue
        }

        # Move the cell and update the row's spans
        lassign $best inst x cost
        set old [$inst getBBox]
        set from [$old xMin]
        $inst setLocation $x [$old yMin]
        set width [expr {[$old xMax] - $from}]
        set spans [lsearch -all -inline -not -index 2 [lindex $row 5] $inst]
        lappend spans [list $x [expr {$x + $width}] $inst]
        dict set rows $y [lreplace $row 5 5 [lsort -integer -index 0 $spans]]
        lappend moved $inst
        puts [format "fix_abutting: %s (%s) moved %+d sites" [$inst getName] [[$inst getMaster] getName] \
            [expr {($x - $from) / [lindex $row 4]}]]
    }

    puts "fix_abutting: [llength $moved] cells moved, $failed pairs left"
    return [lmap inst $moved {$inst getName}]
}
