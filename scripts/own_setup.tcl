# Own check start-up

fconfigure stdout -buffering line
set corner $::env(OWN_CORNER)
set start [clock seconds]

# Print a step with the seconds since the start
proc progress {text} {
    puts "$::tag $text ([expr {[clock seconds] - $::start}] s)"
}

# Give the failure verdict and stop
proc stop {reason} {
    puts "$::failure $reason"
    exit 1
}

# Stop with a failure on any missing input
proc require {path what} {
    if {$path eq "" || ![file exists $path]} {
        puts "$::tag missing $what ($path)"
        stop "missing $what"
    }
}
foreach {name what} {OWN_ODB database OWN_SDC constraints OWN_CELL_LIB "cell Liberty" OWN_SRAM_LIB "SRAM Liberty"
                     OWN_TECH_LEF "technology LEF" OWN_CELL_LEF "cell LEF" OWN_SRAM_LEF "SRAM LEF"} {
    require $::env($name) $what
}

# Read the layout and one corner's views
read_lef $::env(OWN_TECH_LEF)
read_lef $::env(OWN_CELL_LEF)
read_lef $::env(OWN_SRAM_LEF)
read_liberty $::env(OWN_CELL_LIB)
read_liberty $::env(OWN_SRAM_LIB)
read_db $::env(OWN_ODB)
progress "read $::env(OWN_ODB) with [file tail $::env(OWN_CELL_LIB)]"

# Record clock-path slew limits while the SDC is read, since the timer keeps no query for them
set clock_slew_limits {}
rename set_max_transition own_sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
        lappend ::clock_slew_limits {*}$values
    }
    uplevel 1 [list own_sdc_set_max_transition {*}$args]
}
read_sdc $::env(OWN_SDC)
rename set_max_transition {}
rename own_sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
progress "read [file tail $::env(OWN_SDC)], clocks [get_full_name [all_clocks]], propagated"

# Annotate parasitics, or estimate them from placement when no SPEF is given.
# A routed database without a SPEF fails, because an estimate misses the routed wires.
if {$::env(OWN_SPEF) eq ""} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            puts "$tag net [$net getName] is routed, but no SPEF of corner $corner is given"
            stop "routed database without extracted parasitics"
        }
    }
    source $::env(OWN_FLOW_SETTINGS)
    source $::env(OWN_FLOW_PARASITICS)
    estimate_parasitics -placement
    puts "$tag note: unrouted database, parasitics estimated from placement"
    set parasitics "estimated parasitics"
    return
}
require $::env(OWN_SPEF) "SPEF of corner $corner"
progress "reading $::env(OWN_SPEF)"
set spef_log ""
if {[catch {with_output_to_variable spef_log { read_spef $::env(OWN_SPEF) }} message]} {
    puts -nonewline $spef_log
    stop "read_spef failed on $::env(OWN_SPEF): $message"
}
puts -nonewline $spef_log
progress "annotated $::env(OWN_SPEF)"
set parasitics "extracted parasitics"

# Count the read_spef warnings for the checks to fail on, because a net or pin that the SPEF names and the
# database lacks can leave parasitics out without a trace in the annotation report
set spef_warnings [regexp -all -line {^\[(WARNING|ERROR)} $spef_log]

# Collect the drivers whose nets have no or partial parasitics, by driver name without escapes
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
array unset unannotated
array unset partial
set section ""
set driver ""
set expected(unannotated) -1
set expected(partial) -1
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        set expected(unannotated) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set expected(partial) $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        set driver [string map {\\ ""} $name]
        if {$section eq "unannotated"} {
            set unannotated($driver) 1
        } else {
            set partial($driver) {}
        }
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial" && $driver ne ""} {
        lappend partial($driver) [string map {\\ ""} $name]
    } elseif {[string trim $line] ne ""} {
        puts "$tag unparsed annotation report line: $line"
        stop "unparsed parasitic annotation report"
    }
}
if {$expected(unannotated) != [array size unannotated] || $expected(partial) != [array size partial]} {
    puts "$tag annotation report gives $expected(unannotated) and $expected(partial) drivers,\
          listing [array size unannotated] and [array size partial]"
    stop "parasitic annotation report does not add up"
}
progress "[array size unannotated] drivers without parasitics and [array size partial] with partial parasitics in the whole design"
