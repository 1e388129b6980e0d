# Driver and pin slews of the slew misses

proc require {path} {
    if {$path eq "" || ![file isfile $path]} {
        puts "READING FAIL: slews: missing input [expr {$path eq {} ? {(none given)} : $path}]"
        exit 1
    }
    return $path
}

set flow $::env(READING_FLOW)
set work $::env(READING_WORK)
set drivers [require $work/drivers.txt]
set pins [require $work/pins.txt]

# Read the slow corner and the production revision's parasitics
read_liberty [require $::env(READING_CELL_LIB)]
read_liberty [require $::env(READING_SRAM_LIB)]
read_db [require $flow/eco/lra_eco.odb]
read_spef [require $flow/views/lra_eco_ss.spef]

# Time with the core clock alone, so that no port transition or load hides the driver's own slew
create_clock -name clk -period 12.475 [get_ports clk]
set_propagated_clock [all_clocks]
puts "slews: design and parasitics read"

# Report the input and output pins of every driver
set channel [open $drivers]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $work/slews.txt w]
foreach name $names {
    set inst [get_cells $name]
    if {$inst eq ""} {
        puts "READING FAIL: slews: driver $name is not in the design"
        exit 1
    }
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        puts $out "[get_full_name $pin] $direction [format %.3f [get_property $pin slew_max]]"
    }
}
close $out
puts "slews: wrote $work/slews.txt for [llength $names] drivers"

# Report the slew at every pin of the sign-off list
set channel [open $pins]
set lines [split [string trim [read $channel]] \n]
close $channel
set out [open $work/pin_slews.txt w]
foreach line $lines {
    set name [lindex $line 0]
    puts $out "$name [format %.3f [get_property [get_pins $name] slew_max]]"
}
close $out
puts "slews: wrote $work/pin_slews.txt for [llength $lines] pins"
