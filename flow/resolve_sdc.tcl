# Resolved hand-off constraints

set corners $::env(RESOLVE_CORNERS)
set sdc $::env(RESOLVE_SDC)
set resolved $::env(RESOLVE_OUT)
file mkdir [file dirname $resolved]

# Read the netlist with every corner's cells and parasitics
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(RESOLVE_LIB_$corner)
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(RESOLVE_NETLIST)
link_design lra
foreach corner $corners {
    read_spef -corner $corner $::env(RESOLVE_SPEF_$corner)
}

# Read the mode's constraints on the built tree, so that each port budget counts from the register that lies
# nearest the mean clock arrival at every corner at once, as the parent times the block.
set ::clock_tree_built 1
read_sdc $sdc

# Write every value as read, with nothing sourced. The SRAM's one view is read at each corner under one
# library name, so its derates come out once a corner, and the repeated lines are dropped.
write_sdc -no_timestamp $resolved.written
set file [open $resolved.written]
set lines [split [read $file] \n]
close $file
set kept {}
set seen [dict create]
foreach line $lines {
    if {[string match {#*} $line] || $line eq ""} {
        lappend kept $line
    } elseif {![dict exists $seen $line]} {
        dict set seen $line 1
        lappend kept $line
    }
}
set file [open $resolved w]
puts -nonewline $file [join $kept \n]
close $file
file delete $resolved.written
puts "resolve_sdc: wrote $resolved from $sdc at corners $corners"
