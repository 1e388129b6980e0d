# Registers behind pins

# Recognise buffers and flops by their pins
proc is_buffer {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
    }
    return [expr {[lsort $pins] eq {A X}}]
}
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

# Find the flops whose D a net reaches, directly or through buffers
proc flops_fed {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [is_flop $inst]} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            lappend found {*}[flops_fed [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Find the flop that drives a net, directly or through buffers
proc flop_driving {net} {
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { return [list $inst] }
        if {[is_buffer $inst]} { return [flop_driving [[$inst findITerm A] getNet]] }
        return {}
    }
    return {}
}
