# Slew and sizing procedures shared by the stages that size drivers on extracted wires

# The worst slew on a net's pins at any corner
proc net_slew {net} {
    set worst 0
    foreach pin [get_pins -of_objects $net] {
        foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# The masters that a driver may take, with its function: those of its function, clock buffers and inverters
# on a data net counting as buffers and inverters; none for registers, latches, clock gates and cells whose
# names have no drive strength
proc size_candidates {master} {
    global frozen_masters
    if {![regexp {^(.*__)([a-z0-9]+)_([0-9]+)$} $master -> prefix function drive]} {
        return [list "" {}]
    }
    set function [string map {clkbuf buf clkinv inv} $function]
    foreach pattern $frozen_masters {
        if {[string match $pattern $prefix${function}_$drive]} { return [list $function {}] }
    }
    set candidates {}
    foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells -quiet */$prefix${function}_*] {get_name $lib_cell}]] {
        if {[regexp "^$prefix${function}_\\d+\$" $candidate]} { lappend candidates $candidate }
    }
    return [list $function $candidates]
}

# Write the slew violators' report to a file and list each violating pin with its limit and slew
proc slew_violators {path} {
    report_check_types -max_slew -violators > $path
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set violators {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
            lappend violators [list $name $limit $slew]
        }
    }
    return $violators
}
