# Hold buffer area

fconfigure stdout -buffering line
set path $::env(OWN_ODB)
set limit_pct $::env(OWN_HOLD_LIMIT_PCT)
set pattern $::env(OWN_HOLD_PATTERN)
if {![file exists $path]} {
    puts "own_hold_buffers: missing database $path"
    puts "OWN_HOLD_BUFFERS FAIL: missing input"
    exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "own_hold_buffers: read $path"

# Tell physical-only cells from logic
proc physical_only {master} {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 1 }
    foreach kind {*__fill_* *__fill *decap* *__tap*} {
        if {[string match $kind [$master getName]]} { return 1 }
    }
    return 0
}

# Add hold-named delay cells to a copy, for the self-test
if {[info exists ::env(OWN_HOLD_FAULT_ODB)]} {
    set master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set total 0.0
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {![$cell isBlock] && ![physical_only $cell]} {
            set total [expr {$total + double([$cell getWidth]) * [$cell getHeight]}]
        }
    }
    set count [expr {int(ceil(0.09 * $total / (double([$master getWidth]) * [$master getHeight])))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master "hold_selftest_$index"
    }
    odb::write_db $db $::env(OWN_HOLD_FAULT_ODB)
    puts "own_hold_buffers: wrote $::env(OWN_HOLD_FAULT_ODB) with $count more delay cells named hold*"
    exit 0
}

# Sum standard-cell area, without macros, fill, decap and taps
set cell_area 0.0
set cells 0
set hold_area 0.0
set holds 0
set hold_masters {}
set other_delays 0
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[physical_only $master]} {
        incr skipped
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set named 0
    foreach one $pattern {
        if {[string match $one [$inst getName]]} { set named 1 }
    }
    if {$named} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
        dict incr hold_masters [$master getName]
    } elseif {[string match *__dly* [$master getName]]} {
        incr other_delays
    }
}
puts "own_hold_buffers: $cells standard cells of [format %.1f $cell_area] um2, $skipped fill, decap and tap cells left out"
puts "own_hold_buffers: $holds cells named $pattern, [format %.1f $hold_area] um2, by master: $hold_masters"

# Delay cells under other names may be hold repair that the name pattern misses
if {$other_delays} {
    puts "own_hold_buffers: note: $other_delays more delay cells not named $pattern, left out of the share"
}
if {$cells == 0} {
    puts "OWN_HOLD_BUFFERS FAIL: no standard cell in $path"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set area_text "$holds cells, [format %.1f $hold_area] of [format %.1f $cell_area] um2"
if {$share >= $limit_pct} {
    puts "OWN_HOLD_BUFFERS FAIL: hold buffers are [format %.2f $share] % of cell area ($area_text), limit under $limit_pct %"
    exit 1
}
puts "OWN_HOLD_BUFFERS PASS: hold buffers are [format %.2f $share] % of cell area ($area_text), limit under $limit_pct %"
