# Global placement

source $::env(FLOW_DIR)/kit.tcl
read_db $out/taps.odb
set_dont_use [get_lib_cells $repair_dont_use]
read_sdc $::env(FLOW_SDC)

# Limit fanout in the flow alone, so that repair splits wide select and reset nets.
set_max_fanout $max_fanout [current_design]
source $::env(FLOW_DIR)/parasitics.tcl

# Stop on unconstrained endpoints and other gaps in the constraints
file mkdir $out/reports
check_setup -verbose > $out/reports/check_setup.rpt
if {[file size $out/reports/check_setup.rpt] > 0} {
    puts [exec cat $out/reports/check_setup.rpt]
    error "place: check_setup found gaps in the constraints"
}

# Find the register that a net joins to its pin, directly or through one buffer
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found [$iterm getInst] }
    }
    return $found
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc register_behind {net} {
    set sinks [loads $net]
    if {[llength $sinks] != 1} { return NULL }
    set sink [lindex $sinks 0]
    if {[[$sink getMaster] isSequential]} { return $sink }
    if {[is_buffer $sink] && [output_net $sink] ne "NULL"} {
        set next [loads [output_net $sink]]
        if {[llength $next] == 1 && [[lindex $next 0] getMaster] isSequential} { return [lindex $next 0] }
    }
    return NULL
}
proc register_ahead {net} {
    set source [driver $net]
    if {$source eq "NULL"} { return NULL }
    if {[[$source getMaster] isSequential]} { return $source }
    if {[is_buffer $source] && [input_net $source] ne "NULL"} {
        set previous [driver [input_net $source]]
        if {$previous ne "NULL" && [[$previous getMaster] isSequential]} { return $previous }
    }
    return NULL
}

# Put a register with its lower left corner at x y, fixed for global placement
set anchored {}
proc anchor {inst x y} {
    global anchored dbu
    if {[lsearch -exact $anchored $inst] >= 0} { return }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
}

# Place the registers of the ports next to their pins, inside the core edge that the pin lies on
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [lmap edge {xMin yMin xMax yMax} { expr {[$core $edge] / double($dbu)} }]
lassign $core_box core_left core_bottom core_right core_top
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set register [expr {[$bterm getIoType] eq "INPUT" ? [register_behind $net] : [register_ahead $net]}]
    if {$register eq "NULL"} { continue }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$register getMaster] getHeight] / double($dbu)}]
    if {[$pin xMin] <= [$die xMin]} {
        anchor $register [expr {$core_left + $anchor_offset}] [expr {$pin_y - $height / 2}]
    } elseif {[$pin xMax] >= [$die xMax]} {
        anchor $register [expr {$core_right - $anchor_offset - $width}] [expr {$pin_y - $height / 2}]
    } elseif {[$pin yMin] <= [$die yMin]} {
        anchor $register [expr {$pin_x - $width / 2}] [expr {$core_bottom + $anchor_offset}]
    } else {
        anchor $register [expr {$pin_x - $width / 2}] [expr {$core_top - $anchor_offset - $height}]
    }
}
set port_registers [llength $anchored]

# Place each bank's read registers in front of its read data pins, outside the halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
        set register [register_behind [$iterm getNet]]
        if {$register eq "NULL"} { error "place: no read register behind [$inst getName]/[[$iterm getMTerm] getName]" }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$register getMaster] getHeight] / double($dbu)}]
        if {[$pin yMax] >= [$box yMax]} {
            set y [expr {[$box yMax] / double($dbu) + $macro_halo + $anchor_offset}]
        } else {
            set y [expr {[$box yMin] / double($dbu) - $macro_halo - $anchor_offset - $height}]
        }
        anchor $register [expr {$pin_x - $width / 2}] $y
    }
}
puts "place: $port_registers port registers and [expr {[llength $anchored] - $port_registers}] read registers placed at their pins"

# Thin out the read side's merge logic east of the middle macro row, which global placement packed into one box
# that global routing filled while the east strip beside the north row stayed empty. The partial blockage spans
# the middle row's half-channels, steers global placement only, and is removed before legalization.
set middle_row [lindex $macro_rows 1]
set east_bank [$block findInst "g_link\\\[[lindex $middle_row end]\\\].u_bank.u_sram"]
set south_bank [$block findInst "g_link\\\[[lindex $macro_rows 0 end]\\\].u_bank.u_sram"]
set north_bank [$block findInst "g_link\\\[[lindex $macro_rows 2 end]\\\].u_bank.u_sram"]
set middle_box [$east_bank getBBox]
set spread_bottom [expr {([[$south_bank getBBox] yMax] + [$middle_box yMin]) / 2}]
set spread_top [expr {([$middle_box yMax] + [[$north_bank getBBox] yMin]) / 2}]
set spread [odb::dbBlockage_create $block [expr {[$middle_box xMax] + round($macro_halo * $dbu)}] $spread_bottom [$core xMax] $spread_top]
$spread setMaxDensity $spread_density
puts [format "place: partial blockage at %.0f %% from %.1f %.1f to %.1f %.1f" $spread_density \
    [expr {([$middle_box xMax] + round($macro_halo * $dbu)) / double($dbu)}] [expr {$spread_bottom / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {$spread_top / double($dbu)}]]

# Thin out the gaps between the middle row's macros too, where receiver logic placed in both gaps made the
# longest nets of the production revision, and whose mouths carry the wires between the two channels
set gaps {}
set row_banks [lmap bank $middle_row { $block findInst "g_link\\\[$bank\\\].u_bank.u_sram" }]
foreach west [lrange $row_banks 0 end-1] east [lrange $row_banks 1 end] {
    set gap [odb::dbBlockage_create $block [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}] [[$west getBBox] yMin] \
        [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}] [[$west getBBox] yMax]]
    $gap setMaxDensity $gap_density
    lappend gaps $gap
}

# Place with one site of padding on each side of a cell
set place_options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing_driven} { lappend place_options -timing_driven }
if {$place_routability_driven} { lappend place_options -routability_driven }
global_placement {*}$place_options

# Remove the partial blockages, and free the registers at the pins for legalization
odb::dbBlockage_destroy $spread
foreach gap $gaps { odb::dbBlockage_destroy $gap }
foreach inst $anchored { $inst setPlacementStatus PLACED }

write_db $out/place.odb

set stage place
source $::env(FLOW_DIR)/report.tcl
