# Floorplan and settings check

set settings $::env(CHECK_SETTINGS)
source $settings
set failures 0

# Print one check's verdict
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: PASS $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    }
}

# Open a database by itself
proc open_block {path} {
    if {![file exists $path]} { error "check_floorplan: $path is missing" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set floorplan [open_block $::env(CHECK_FLOORPLAN_DB)]
set placed [open_block $::env(CHECK_PLACED_DB)]
set dbu [$placed getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Sum instance area by kind
proc areas {block} {
    set sum {cell 0.0 macro 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macro" : "cell"}]
        dict set sum $kind [expr {[dict get $sum $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $sum
}

# Check utilization with taps, before placement and after repair.
# The core is sized in whole rows and sites, which moves utilization by under 0.2 points, and the
# tap share is an estimate of 0.05 points at most, so 0.5 points of tolerance is ample.
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sum [areas $floorplan]
set utilization [expr {100.0 * ([dict get $sum cell] + [dict get $sum macro]) / $core_area}]
set target [expr {100.0 * $target_utilization}]
verdict utilization [expr {abs($utilization - $target) <= 0.5}] [format "%.2f %% with taps at the floorplan, target %.1f %% within 0.5" $utilization $target]
set sum [areas $placed]
set placed_utilization [expr {100.0 * ([dict get $sum cell] + [dict get $sum macro]) / $core_area}]
verdict placed_utilization [expr {$placed_utilization <= $target + 10.0}] [format "%.2f %% after repair, at most %.1f %% to leave room for the clock tree and hold repair" $placed_utilization [expr {$target + 10.0}]]

# Check the aspect ratio of the core
set core [$placed getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - 1.4) <= 0.01 && abs($aspect_ratio - 1.4) <= 1e-9}] [format "core %.1f x %.1f um, %.3f to 1, settings %s" [um [$core dx]] [um [$core dy]] $aspect $aspect_ratio]

# Find the macros
set srams {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
verdict macro_count [expr {[llength $srams] == 10}] "[llength $srams] instances of $sram_master"

# Check each macro's row, orientation and pin faces
set index 0
foreach row $macro_rows orient $macro_row_orients {
    foreach bank $row {
        set want_orient($bank) $orient
        set want_row($bank) $index
    }
    incr index
}
set ok [expr {[llength $macro_rows] == [llength $macro_row_orients]}]
foreach lower [lrange $macro_row_orients 0 end-1] upper [lrange $macro_row_orients 1 end] {
    if {$lower eq $upper} { set ok 0 }
}
verdict row_orientation $ok "rows $macro_row_orients from south to north, neighbours mirrored so that each channel faces one kind of pin"
set row_bottoms {}
foreach inst $srams {
    set box [$inst getBBox]
    set ok [regexp {g_link\\\[([0-9]+)\\\]} [$inst getName] -> bank]
    set ok [expr {$ok && [info exists want_orient($bank)] && [$inst getOrient] eq $want_orient($bank) && [$inst getOrient] in {R0 MX}}]
    set din [[$inst findITerm "din0\[0\]"] getBBox]
    set dout [[$inst findITerm "dout1\[0\]"] getBBox]
    set south_write [expr {[$din yMin] == [$box yMin] && [$dout yMax] == [$box yMax]}]
    set north_write [expr {[$din yMax] == [$box yMax] && [$dout yMin] == [$box yMin]}]
    set ok [expr {$ok && ([$inst getOrient] eq "R0" ? $south_write : $north_write)}]
    set addr [[$inst findITerm "addr0\[8\]"] getBBox]
    set ok [expr {$ok && [$addr xMin] == [$box xMin]}]
    if {$ok} { dict lappend row_bottoms $want_row($bank) [$box yMin] }
    verdict orientation $ok "[$inst getName] [$inst getOrient], din0 and dout1 on the south and north faces, addr0 on the west face"
}
set ok 1
dict for {key bottoms} $row_bottoms {
    if {[llength [lsort -unique $bottoms]] != 1} { set ok 0 }
}
verdict macro_rows [expr {$ok && [dict size $row_bottoms] == [llength $macro_rows]}] "each row's macros share one south edge"

# Check that both supplies have a met4 strap in every gap between neighbouring macros, inside the halos
proc strap_centres {block net} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4" || [$wire getDY] <= [$wire getDX]} continue
            lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    return $centres
}
set halo [expr {round($macro_halo * $dbu)}]
foreach net {VPWR VGND} { set straps($net) [strap_centres $placed $net] }
foreach west $srams {
    set west_box [$west getBBox]
    set east_box ""
    foreach other $srams {
        set box [$other getBBox]
        if {[$box yMin] != [$west_box yMin] || [$box xMin] <= [$west_box xMax]} continue
        if {$east_box eq "" || [$box xMin] < [$east_box xMin]} { set east_box $box }
    }
    if {$east_box eq ""} continue
    set left [expr {[$west_box xMax] + $halo}]
    set right [expr {[$east_box xMin] - $halo}]
    set middle_y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    set found {}
    foreach net {VPWR VGND} {
        foreach strap $straps($net) {
            lassign $strap x bottom top
            if {$x > $left && $x < $right && $bottom <= $middle_y && $top >= $middle_y} { lappend found $net; break }
        }
    }
    verdict gap_supplies [expr {[llength $found] == 2}] [format "gap east of %s, %.1f um between halos: met4 straps of %s" \
        [$west getName] [um [expr {$right - $left}]] [expr {[llength $found] ? [join $found " and "] : "neither supply"}]]
}

# Check that macros lie inside the core, apart, on the site grid and the routing tiles, with their halos kept free
set placed_boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    set ok [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set ok [expr {$ok && [$box xMin] % 460 == 0 && [$box yMax] % round($route_tile * $dbu) == 0}]
    foreach other $placed_boxes {
        if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} { set ok 0 }
    }
    lappend placed_boxes $box
    verdict macro_place $ok "[$inst getName] inside the core, on the site grid, north face on a routing-tile edge, overlapping no macro"
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$placed getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
    }
    set intruders 0
    foreach cell [$placed getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set area [$cell getBBox]
        if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} { incr intruders }
    }
    verdict halo [expr {$covered && $intruders == 0 && $macro_halo >= 5.0}] "[$inst getName] keep-out of $macro_halo um, $intruders cells inside"
}

# Collect pin centres by port
set die [$placed getDieArea]
foreach bterm [$placed getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin([$bterm getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
}
proc side {name} {
    global pin die
    if {![info exists pin($name)]} { return none }
    lassign $pin($name) x y
    if {$x <= [$die xMin] + 2000} { return west }
    if {$x >= [$die xMax] - 2000} { return east }
    if {$y <= [$die yMin] + 2000} { return south }
    if {$y >= [$die yMax] - 2000} { return north }
    return inside
}

# Check link pins on the west edge, grouped by link, link 0 at the north
set ok 1
set previous_bottom ""
for {set link 0} {$link < 10} {incr link} {
    set names [list "link_valid\[$link\]" "link_first\[$link\]"]
    for {set bit 0} {$bit < 32} {incr bit} { lappend names "link_data\[[expr {32 * $link + $bit}]\]" }
    set ys {}
    foreach name $names {
        if {[side $name] ne "west"} { set ok 0; continue }
        lappend ys [lindex $pin($name) 1]
    }
    if {![llength $ys]} continue
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    if {$previous_bottom ne "" && $top >= $previous_bottom} { set ok 0 }
    set previous_bottom $bottom
}
verdict link_pins $ok "340 link pins on the west edge, each link's 34 grouped, link 0 at the north"

# Check output pins on the east edge in bit order
set ok 1
set previous ""
for {set bit 0} {$bit < 320} {incr bit} {
    set name "out_data\[$bit\]"
    if {[side $name] ne "east"} { set ok 0; continue }
    set y [lindex $pin($name) 1]
    if {$previous ne "" && $y >= $previous} { set ok 0 }
    set previous $y
}
foreach name {out_valid out_first out_last out_readback} {
    if {[side $name] ne "east"} { set ok 0 }
}
verdict output_pins $ok "324 output pins on the east edge, out_data in bit order from the north"

# Check south pins: clock at the centre, strobes, reset and scan enable beside it, scan pins below their stripes
set width [$die dx]
set ok [expr {[side clk] eq "south" && abs([lindex $pin(clk) 0] - $width / 2) <= 0.01 * $width}]
foreach name {bx_strobe orbit_strobe rst_n scan_en} {
    set ok [expr {$ok && [side $name] eq "south" && abs([lindex $pin($name) 0] - $width / 2) <= 0.02 * $width}]
}
verdict south_pins $ok "clk at the south centre, strobes, reset and scan enable within 2% of it"
set ok 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[side $name] ne "south"} { set ok 0; continue }
        set stripe [expr {int(([lindex $pin($name) 0] - [$die xMin]) * $scan_chains / $width)}]
        if {$stripe != $chain} { set ok 0 }
    }
}
verdict scan_pins $ok "each chain's scan_in and scan_out on the south edge below its stripe"

# Check that supply pins lie only at the met5 straps' west and east ends
set ok 1
set count 0
foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr count
            set at_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
            if {!$at_edge || [$box getDX] > 2 * $strap_width * $dbu || [[$box getTechLayer] getName] ne "met5"} { set ok 0 }
        }
    }
}
verdict supply_pins [expr {$ok && $count > 0}] "$count VPWR and VGND pins, each at a met5 strap end on the west or east edge"

# Check routing layers: signals on met1 to met4, met5 for power only
set ok [expr {$signal_layers eq {met1 met4}}]
set misplaced {}
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    set layer [lindex $pin($name) 2]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "met5"} { lappend misplaced $name }
    } elseif {$layer ni {met1 met2 met3 met4}} {
        lappend misplaced $name
    }
}
set ok [expr {$ok && ![llength $misplaced]}]
verdict routing_layers $ok "settings $signal_layers, pins off their layers: [llength $misplaced] [lrange $misplaced 0 4]"

# Check that every flop is a scan flop
set plain 0
set scan 0
foreach inst [$placed getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__dfxtp_* $name]} { incr plain }
    if {[string match sky130_fd_sc_hd__sdfxtp_* $name]} { incr scan }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"

# Follow a net through a port buffer, if it drives one
proc past_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# Trace each chain from its scan_in through the scan inputs to its scan_out
set ok 1
set lengths {}
set centres {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [past_buffer [[$placed findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set sum_x 0
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sky130_fd_sc_hd__sdfxtp_* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || $length > $scan} break
        set inst [lindex $next 0]
        incr length
        set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
        set net [[$inst findITerm Q] getNet]
    }
    set end [[past_buffer $net] getBTerms]
    set ends_at_pin [expr {[llength $end] == 1 && [[lindex $end 0] getName] eq "scan_out\[$chain\]"}]
    if {!$ends_at_pin || [llength $next] > 1 || $length == 0} { set ok 0 }
    lappend lengths $length
    lappend centres [expr {$length ? $sum_x / $length / double($dbu) : 0}]
}
set total [tcl::mathop::+ {*}$lengths]
set ok [expr {$ok && $total == $scan && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict chains $ok "$scan_chains chains of $lengths flops, $total of $scan scan flops, each from its scan_in to its scan_out"

# Check that the chains stand in stripes from west to east
set ok 1
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    if {[lindex $centres $chain] <= [lindex $centres [expr {$chain - 1}]]} { set ok 0 }
}
verdict chain_order $ok "chain centres west to east at [lmap x $centres {format %.0f $x}] um"

source [file join [file dirname [info script]] registers.tcl]

# Measure one group against its reach and print its line
proc register_group {group kind reach pairs} {
    global register_misses
    set count 0
    set beyond 0
    set unregistered 0
    set farthest -1.0
    set worst ""
    foreach {pin_name centre registers} $pairs {
        if {![llength $registers]} { incr unregistered }
        foreach inst $registers {
            set box [$inst getBBox]
            set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $centre 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $centre 1])}]]
            incr count
            if {$distance > $reach} { incr beyond }
            if {$distance > $farthest} {
                set farthest $distance
                set worst "[string map {\\ {}} [$inst getName]] at $pin_name"
            }
        }
    }
    set detail [format "%d %s for %d pins, %d beyond %.1f um" $count $kind [expr {[llength $pairs] / 3}] $beyond $reach]
    if {$count} { append detail [format ", farthest %.1f um (%s)" $farthest $worst] }
    if {$unregistered} { append detail ", $unregistered pins without a register" }
    puts "check_floorplan: register_reach $group: $detail"
    if {!$count || $beyond || $unregistered} { lappend register_misses $group }
}

# Check that each bank's read registers stand in front of its dout1 pins
set register_misses {}
set groups 0
set bank_macros {}
foreach inst $srams {
    if {[regexp {g_link\\\[([0-9]+)\\\]} [$inst getName] -> bank]} { dict lappend bank_macros $bank $inst }
}
foreach bank [lsort -integer [concat {*}$macro_rows]] {
    set pairs {}
    set macros [expr {[dict exists $bank_macros $bank] ? [dict get $bank_macros $bank] : {}}]
    foreach iterm [concat {*}[lmap inst $macros {$inst getITerms}]] {
        set name [[$iterm getMTerm] getName]
        if {![string match {dout1\[*\]} $name]} continue
        set box [$iterm getBBox]
        lappend pairs $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] [flops_fed [$iterm getNet]]
    }
    register_group "bank $bank" "read registers" $read_register_reach $pairs
    incr groups
}

# Check that the port registers stand next to their pins.
# The clock and scan ports are left out, because scan_out is timed at the 20 MHz shift clock and leaves the last
# flop of its chain wherever that lies.
set port_pairs {}
foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_* $name]} continue
    if {[regexp {^link_data\[([0-9]+)\]$} $name -> bit]} {
        set group "link [expr {$bit / 32}]"
    } elseif {[regexp {^link_(?:valid|first)\[([0-9]+)\]$} $name -> link]} {
        set group "link $link"
    } elseif {[string match {out_data\[*\]} $name]} {
        set group out_data
    } else {
        set group "other ports"
    }
    set registers [expr {[$bterm getIoType] eq "INPUT" ? [flops_fed [$bterm getNet]] : [flop_driving [$bterm getNet]]}]
    dict lappend port_pairs $group $name [lrange $pin($name) 0 1] $registers
}
for {set link 0} {$link < 10} {incr link} {
    set group "link $link"
    register_group $group "input registers" $port_register_reach [expr {[dict exists $port_pairs $group] ? [dict get $port_pairs $group] : {}}]
    incr groups
}
foreach group {out_data {other ports}} {
    register_group $group "port registers" $port_register_reach [expr {[dict exists $port_pairs $group] ? [dict get $port_pairs $group] : {}}]
    incr groups
}
set detail [format "%d of %d groups hold every register within reach (read %.1f um, port %.1f um)" \
    [expr {$groups - [llength $register_misses]}] $groups $read_register_reach $port_register_reach]
if {[llength $register_misses]} { append detail ", missed by [join $register_misses {, }]" }
verdict register_reach [expr {$groups && ![llength $register_misses]}] $detail

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
