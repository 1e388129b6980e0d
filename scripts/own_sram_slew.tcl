# SRAM input slew

set limit_ns $::env(OWN_SRAM_SLEW_LIMIT_NS)
set expected_macros $::env(OWN_SRAM_MACROS)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tag "own_sram_slew:"
set failure "OWN_SRAM_SLEW FAIL:"
set failures 0
source [file join [file dirname [info script]] own_setup.tcl]

# Take the slew range of the SRAM view's tables and its default limit from the Liberty file
set fp [open $::env(OWN_SRAM_LIB)]
set liberty [read $fp]
close $fp
set table_slews {}
foreach {-> body} [regexp -all -inline {lu_table_template\s*\(\s*\w+\s*\)\s*\{([^\}]*)\}} $liberty] {
    foreach axis {1 2 3} {
        if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable] && [string match *transition $variable]
            && [regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
            lappend table_slews {*}[split [string map {" " ""} $values] ,]
        }
    }
}
if {[llength $table_slews] == 0 || ![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $liberty -> view_limit]} {
    stop "no transition table index or default_max_transition in $::env(OWN_SRAM_LIB)"
}
set table_end [tcl::mathfunc::max {*}$table_slews]
set extrapolation "the SRAM view's input-slew tables stop at $table_end ns, so SRAM timing at these pins is extrapolated"
progress "[file tail $::env(OWN_SRAM_LIB)]: tables up to $table_end ns of input slew, default_max_transition $view_limit ns"

# List the checked inputs of one macro, leaving clk0 and clk1 to the clock check
set checked_names {csb0 web0 csb1}
foreach {bus width} {din0 32 addr0 9 wmask0 4 addr1 9} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend checked_names "$bus\[$bit\]"
    }
}
set clock_names {clk0 clk1}

# Collect those pins on every macro
set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $macros] != $expected_macros} {
    puts "$tag [llength $macros] instances of $sram_master, expected $expected_macros"
    incr failures
}
if {[llength $macros] == 0} {
    stop "no SRAM macro in $::env(OWN_ODB)"
}
set pins {}
set missing 0
foreach macro $macros {
    unset -nocomplain macro_inputs
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set macro_inputs([get_property $pin lib_pin_name]) $pin
    }
    foreach name $checked_names {
        if {[info exists macro_inputs($name)]} {
            lappend pins $macro_inputs($name)
        } else {
            puts "$tag [get_full_name $macro] has no input pin $name in the timer"
            incr missing
        }
    }
    foreach name [array names macro_inputs] {
        if {$name ni $checked_names && $name ni $clock_names} {
            puts "$tag [get_full_name $macro]/$name is an input of unknown role, not checked"
            incr missing
        }
    }
}
incr failures $missing
progress "[llength $pins] data, address, mask and control pins on [llength $macros] macros"

# Check that the SPEF covers the net of every checked pin in full
if {$parasitics eq "extracted parasitics"} {
    set uncovered 0
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set name [get_full_name $driver]
            if {[info exists unannotated($name)]} {
                set gap "no parasitics"
            } elseif {[info exists partial($name)]} {
                set gap "partial parasitics"
            } else {
                continue
            }
            incr uncovered
            if {$uncovered <= 5} { puts "$tag [get_full_name $pin]: $gap for its driver $name" }
        }
    }
    progress "$uncovered SRAM inputs on nets without complete parasitics, $spef_warnings read_spef warnings"
    if {$uncovered || $spef_warnings} { incr failures }
}

# Read the slew at each pin, the worse of rise and fall
progress "updating timing"
set readings {}
set unconnected 0
foreach pin $pins {
    set name [get_full_name $pin]

    # Look up the net and its driver in the database, because a slew of 0 is all the timer gives an open pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        puts "$tag $name is not connected"
        incr unconnected
        continue
    }
    set drivers [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
    incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
    if {$drivers != 1} {
        puts "$tag $name is on net [$net getName] with $drivers drivers"
        incr unconnected
        continue
    }

    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "$tag $name has no slew reading ($slew)"
        incr failures
        continue
    }
    lappend readings [list $slew $name]
}
incr failures $unconnected
set readings [lsort -real -decreasing -index 0 $readings]

# Write every reading, worst first
set report [file join $::env(OWN_REPORTS) sram_slew.rpt]
set fp [open $report w]
puts $fp "# Slew in ns at the SRAM data, address, mask and control inputs, [file tail $::env(OWN_ODB)], [file tail $::env(OWN_CELL_LIB)], $parasitics"
puts $fp "# Limit $limit_ns ns. Note that $extrapolation."
foreach reading $readings {
    puts $fp [format "%.3f %s" {*}$reading]
}
close $fp
progress "wrote $report"

# Give the worst pin of each group
foreach reading $readings {
    lassign $reading slew name
    if {![regexp {/([a-z]+[01])(\[\d+\])?$} $name -> group]} { set group other }
    if {![info exists group_worst($group)]} { set group_worst($group) $reading }
}
foreach group [lsort [array names group_worst]] {
    lassign $group_worst($group) slew name
    puts "$tag $group worst [format %.3f $slew] ns at $name"
}

# Compare with the limit and list the worst pins
set over 0
set extrapolated 0
foreach reading $readings {
    if {[lindex $reading 0] > $limit_ns} { incr over }
    if {[lindex $reading 0] > $table_end} { incr extrapolated }
}
foreach reading [lrange $readings 0 9] {
    lassign $reading slew name
    set verdict [expr {$slew > $limit_ns ? "over" : "within"}]
    puts "$tag slew [format %.3f $slew] ns at $name, $verdict $limit_ns ns"
}
puts "$tag note: $extrapolation ($extrapolated of [llength $readings] pins above $table_end ns)"
if {[llength $readings] == 0} {
    puts "$tag no slew reading"
    incr failures
    set worst "unknown"
} else {
    lassign [lindex $readings 0] worst worst_pin
    set worst "[format %.3f $worst] ns at $worst_pin"
}
set summary "[llength $readings] pins on [llength $macros] macros, $parasitics, worst $worst, $over over $limit_ns ns"
if {$unconnected} { append summary ", $unconnected not connected or not driven once" }
if {$missing} { append summary ", $missing missing or unknown" }
if {$parasitics eq "extracted parasitics" && ($uncovered || $spef_warnings)} {
    append summary ", $uncovered on nets without complete parasitics, $spef_warnings read_spef warnings"
}
append summary ", $extrapolated beyond the view's $table_end ns tables"

progress "done"
if {$failures || $over} {
    puts "OWN_SRAM_SLEW FAIL: $summary"
    exit 1
}
puts "OWN_SRAM_SLEW PASS: $summary"
