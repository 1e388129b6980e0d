# Faulty databases for the floorplan check

set source $::env(CHECK_PLACED_DB)
set faults $::env(CHECK_FAULTS)
file mkdir $faults

# Open a fresh copy of the placed database
proc fresh {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::source
    return $db
}

# Move one pin to a point on the die edge, on a layer
proc move_pin {block name x y {layer ""}} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set tech_layer [expr {$layer eq "" ? [$box getTechLayer] : [[[$block getDataBase] getTech] findLayer $layer]}]
    set half_x [expr {[$box getDX] / 2}]
    set half_y [expr {[$box getDY] / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $tech_layer [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}

proc pin_centre {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc srams {block} {
    set found {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend found [list [$inst getName] $inst] } }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Swap two output pins
set db [fresh]
set block [[$db getChip] getBlock]
lassign [pin_centre $block "out_data\[0\]"] x0 y0
lassign [pin_centre $block "out_data\[1\]"] x1 y1
move_pin $block "out_data\[0\]" $x1 $y1
move_pin $block "out_data\[1\]" $x0 $y0
odb::write_db $db $faults/output_pins.odb

# Move a link pin to the east edge
set db [fresh]
set block [[$db getChip] getBlock]
lassign [pin_centre $block "link_data\[40\]"] x y
move_pin $block "link_data\[40\]" [[$block getDieArea] xMax] $y
odb::write_db $db $faults/link_pins.odb

# Move the clock pin to the first stripe
set db [fresh]
set block [[$db getChip] getBlock]
lassign [pin_centre $block clk] x y
move_pin $block clk [expr {[[$block getDieArea] dx] / 20}] $y
odb::write_db $db $faults/south_pins.odb

# Move a scan input under another stripe
set db [fresh]
set block [[$db getChip] getBlock]
lassign [pin_centre $block "scan_in\[3\]"] x y
move_pin $block "scan_in\[3\]" [expr {[[$block getDieArea] dx] * 15 / 20}] $y
odb::write_db $db $faults/scan_pins.odb

# Put a signal pin on met5
set db [fresh]
set block [[$db getChip] getBlock]
lassign [pin_centre $block "out_valid"] x y
move_pin $block out_valid $x $y met5
odb::write_db $db $faults/routing_layers.odb

# Mirror a macro, so that its read pins face a write channel
set db [fresh]
set block [[$db getChip] getBlock]
set inst [lindex [srams $block] 0]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
$inst setLocation [$box xMin] [$box yMin]
odb::write_db $db $faults/orientation.odb

# Lift a macro two rows out of line with its neighbours
set db [fresh]
set block [[$db getChip] getBlock]
set inst [lindex [srams $block] 0]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [$box xMin] [expr {[$box yMin] + 5440}]
odb::write_db $db $faults/macro_rows.odb

# Slide a macro onto its neighbour
set db [fresh]
set block [[$db getChip] getBlock]
lassign [srams $block] first second
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 100000}] [[$first getBBox] yMin]
odb::write_db $db $faults/macro_place.odb

# Take the VPWR met4 straps out of every gap between macros
set db [fresh]
set block [[$db getChip] getBlock]
set boxes [lmap inst [srams $block] {$inst getBBox}]
foreach swire [[$block findNet VPWR] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4" || [$wire getDY] <= [$wire getDX]} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        foreach box $boxes {
            if {$y > [$box yMin] && $y < [$box yMax] && $x > [$box xMax] && $x < [$box xMax] + 80000} { odb::dbSBox_destroy $wire; break }
        }
    }
}
odb::write_db $db $faults/gap_supplies.odb

# Put a cell inside a macro's keep-out
set db [fresh]
set block [[$db getChip] getBlock]
set box [[lindex [srams $block] 0] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match *tap* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - 4600}] [expr {[$box yMin] + 100000}]
        break
    }
}
odb::write_db $db $faults/halo.odb

# Add a plain flop
set db [fresh]
set block [[$db getChip] getBlock]
odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dfxtp_1] fault_plain_flop
odb::write_db $db $faults/scan_flops.odb

# Remove a macro
set db [fresh]
set block [[$db getChip] getBlock]
odb::dbInst_destroy [lindex [srams $block] 9]
odb::write_db $db $faults/macro_count.odb

# Move a supply pin off the edge
set db [fresh]
set block [[$db getChip] getBlock]
set bpin [lindex [[$block findBTerm VPWR] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + 500000}] $y0 [expr {$x1 + 500000}] $y1
odb::write_db $db $faults/supply_pins.odb

# Cut a chain by freeing one scan input
set db [fresh]
set block [[$db getChip] getBlock]
set count 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]] && [incr count] == 4000} {
        [$inst findITerm SCD] disconnect
        break
    }
}
odb::write_db $db $faults/chains.odb

# Swap the first and last chains' ports, so that chain 0 runs in the east stripe
set db [fresh]
set block [[$db getChip] getBlock]
foreach port {scan_in scan_out} {
    set first [$block findBTerm "$port\[0\]"]
    set last [$block findBTerm "$port\[9\]"]
    set first_net [$first getNet]
    set last_net [$last getNet]
    $first disconnect
    $last disconnect
    $first connect $last_net
    $last connect $first_net
}
odb::write_db $db $faults/chain_order.odb

source [file join [file dirname [info script]] registers.tcl]

# Put an instance's centre on a point
proc centre_at {inst x y} {
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
}

proc port_registers {block name} {
    set bterm [$block findBTerm $name]
    return [expr {[$bterm getIoType] eq "INPUT" ? [flops_fed [$bterm getNet]] : [flop_driving [$bterm getNet]]}]
}

# Bring every read and port register next to its pin, so that the reach check has a passing input.
# The real database can fail that check, which would hide whether the fault below is caught.
set db [fresh]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
foreach inst [srams $block] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match {dout1\[*\]} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set y [expr {[$pin yMax] == [$box yMax] ? [$box yMax] + 20000 : [$box yMin] - 20000}]
        foreach register [flops_fed [$iterm getNet]] { centre_at $register [expr {([$pin xMin] + [$pin xMax]) / 2}] $y }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_* $name]} continue
    lassign [pin_centre $block $name] x y
    set edges [list [expr {$x - [$die xMin]}] 30000 0 [expr {[$die xMax] - $x}] -30000 0 \
        [expr {$y - [$die yMin]}] 0 30000 [expr {[$die yMax] - $y}] 0 -30000]
    lassign [lindex [lsort -integer -index 0 [lmap {gap dx dy} $edges {list $gap $dx $dy}]] 0] gap dx dy
    foreach register [port_registers $block $name] { centre_at $register [expr {$x + $dx}] [expr {$y + $dy}] }
}
odb::write_db $db $faults/register_reach_base.odb

# Move bank 0's first read register and link 1's register of link_data[40] 300 um toward the die centre
set inst [lindex [srams $block] 0]
set register [lindex [flops_fed [[$inst findITerm "dout1\[0\]"] getNet]] 0]
set box [$register getBBox]
set step [expr {[$box xMin] < [$die xMax] / 2 ? 300000 : -300000}]
$register setLocation [expr {[$box xMin] + $step}] [$box yMin]
set register [lindex [port_registers $block "link_data\[40\]"] 0]
set box [$register getBBox]
$register setLocation [expr {[$box xMin] + 300000}] [$box yMin]
odb::write_db $db $faults/register_reach_moved_registers.odb

# Disconnect bank 3's read registers from their D nets, so that the bank has none
set db [odb::dbDatabase_create]
odb::read_db $db $faults/register_reach_base.odb
set block [[$db getChip] getBlock]
set inst [lindex [srams $block] 3]
foreach iterm [$inst getITerms] {
    if {![string match {dout1\[*\]} [[$iterm getMTerm] getName]]} continue
    foreach register [flops_fed [$iterm getNet]] { [$register findITerm D] disconnect }
}
odb::write_db $db $faults/register_reach_empty_bank.odb
