# Latest clock arrival of each edge at ss, with the stages of its clock path

proc require {path} {
    if {$path eq "" || ![file isfile $path]} {
        puts "READING FAIL: clock_edges: missing input [expr {$path eq {} ? {(none given)} : $path}]"
        exit 1
    }
    return $path
}

# Database, constraints and parasitics
source $::env(FLOW_DIR)/kit.tcl
read_db [require $::env(READING_DB)]
set ::clock_tree_built 1
read_sdc [require $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
if {[info exists ::env(READING_SPEF_SLOW)]} {
    read_spef -corner slow [require $::env(READING_SPEF_SLOW)]
    read_spef -corner fast [require $::env(READING_SPEF_FAST)]
} else {
    source $::env(FLOW_DIR)/parasitics.tcl
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Late arrivals at ss of a rise and a fall at a pin, with the source edge of each
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
            if {[lindex $key 1] eq "slow"} { lappend found [format "%s from %s %.3f" $edge [lindex $key 2] [expr {1e9 * $time}]] }
        }
    }
    return [join $found ", "]
}

# Latest register or macro clock pin of each edge
set latest {rise {0.0 {}} fall {0.0 {}}}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
            if {[lindex $key 1] eq "slow" && $time > [lindex [dict get $latest $edge] 0]} {
                dict set latest $edge [list $time $pin]
            }
        }
    }
}

# Walk each one back to the clock pin
dict for {edge item} $latest {
    lassign $item time pin
    if {$pin eq ""} {
        puts "READING FAIL: clock_edges: no clock arrival of the $edge edge"
        exit 1
    }
    puts [format "clock_edges: latest %s at %.3f ns, %s" $edge [expr {1e9 * $time}] [get_full_name $pin]]
    for {set level 0} {$level < 16} {incr level} {
        puts "  [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]: [arrivals $pin]"
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        puts [format "  %s %s: %s, slew %.3f" [get_full_name $driver] [get_property $cell ref_name] [arrivals $driver] \
            [get_property $driver slew_max]]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {$inputs eq ""} break
        set pin [lindex $inputs 0]
        foreach input $inputs { if {[sta::is_clock $input]} { set pin $input } }
    }
}
