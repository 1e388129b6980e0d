# Mend a routed database on its extracted wires
#
# The post-route repair's last pass repairs by the placement estimate, which reads some routed nets shorter
# than they are: on the resize run 3 pins stayed over 1.5 ns at ss, 1 over its capacitance limit and 1 SRAM
# input over the view's 0.5 ns, each on the extracted route. The routes before it also left markers, most of
# them signal wires against held clock wires beside cells that a repair had changed, and antenna faults that
# one round of diodes did not clear. This stage reads the extracted route, repairs the electrical faults that
# it shows, buffers each SRAM input that stays over its limit beside the pin, and writes the change together
# with the nets of every marker of the router's own check, clock nets among them, and of every antenna fault,
# for a route around the held wires.
#
# MEND_FROM names the routed database under the output folder, MEND_RC the extracted parasitics of that
# database, and MEND_TO the change that this stage writes.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/abutment.tcl
set stage_db $::env(MEND_FROM)
source $::env(FLOW_DIR)/clocked.tcl
set tag [file tail $::env(MEND_TO)]

source $::env(FLOW_DIR)/sizing.tcl

# List the router's markers on the routed wires. Markers on li1 lie inside cells, which the route does not
# draw. Nets with a non-default rule (the clock trunk) keep their wires: the check holds them to the rule's
# wider spacing, which no other net breaks.
set marker_report $out/reports/$tag.markers.rpt
drt::check_drc -output_file $marker_report
set markers 0
set marked {}
foreach marker [read_markers $marker_report] {
    lassign $marker layer names
    if {$layer eq "li1"} continue
    incr markers
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "mend: marker net $name is not in the database" }
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts "mend: $name has a non-default rule and keeps its wires"
            continue
        }
        lappend marked $name
    }
}
set marked [lsort -unique $marked]
puts "mend: $markers markers above li1, [llength $marked] nets among their sources"

# Read each corner's extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $out/$::env(MEND_RC)_$corner.spef
}
set stage ${tag}_before
set parasitics extracted
source $::env(FLOW_DIR)/report.tcl

# Keep the clock tree's cells, the registers and their masters as they are
source $::env(FLOW_DIR)/frozen.tcl
freeze_masters
set clock_nets [hold_clock_nets]
set before [net_pins]
set masters [cell_masters]

# MEND_CLOCK_EDGES=1 sizes the clock gates and buffers below the spine on the branch of the latest clock
# arrival at ss, on either edge, while it lies over 3.4 ns (the specification's 3.5 ns less 0.1), as the
# post-route repair does before its route. That route draws every net again but the tree's nets between
# buffers and into clock gates, and on the build of record "Clock edges at the trunk" it added about 0.2 ns
# to the latest arrival (midway between early and late). Cells on the trunk's nets of a non-default rule keep their masters, so that those
# nets keep their wires; the branch nets of the resized cells have changed pins and are routed again.
if {[info exists ::env(MEND_CLOCK_EDGES)] && $::env(MEND_CLOCK_EDGES)} {
    source $::env(FLOW_DIR)/clock_sizing.tcl
    find_port_registers mend
    set arrivals [slow_arrivals]
    lassign $arrivals latest spread off
    set spread_bound [expr {$spread + 0.1}]
    puts [format "mend: latest clock arrival %.3f ns at %s, spread %.3f ns, port registers within %.3f ns of the mean at ss" \
        $latest [get_full_name $::latest_pin] $spread $off]
    if {$latest > 3.4} {
        set branch_cells [size_latest_branches mend 1]
        lassign [slow_arrivals] latest spread off
        puts [format "mend: %d branch cells tried, latest arrival %.3f ns, spread %.3f ns, port registers within %.3f ns of the mean at ss" \
            [llength $branch_cells] $latest $spread $off]
    }
}

# MEND_KEEP ("x0 y0 x1 y1" in um) keeps every cell whose centre lies in that box, and every net with a pin on
# such a cell, out of this stage's repairs, for a region where a route around held wires does not converge.
set kept_cells {}
set kept_nets {}
if {[info exists ::env(MEND_KEEP)] && [string trim $::env(MEND_KEEP)] ne ""} {
    lassign $::env(MEND_KEEP) keep_x0 keep_y0 keep_x1 keep_y1
    if {$keep_y1 eq "" || $keep_x0 >= $keep_x1 || $keep_y0 >= $keep_y1} {
        error "mend: MEND_KEEP '$::env(MEND_KEEP)' is not a box x0 y0 x1 y1"
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x < $keep_x0 || $x > $keep_x1 || $y < $keep_y0 || $y > $keep_y1 || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend kept_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    puts "mend: [llength $kept_cells] cells and [llength $kept_nets] nets in $::env(MEND_KEEP) kept out of the repairs"
}

# MEND_ELECTRICAL=0 leaves slew and capacitance to the stage before, for a route whose changes would fall in
# the congested region east of the middle macro row, where a route around held wires does not converge.
set electrical [expr {[info exists ::env(MEND_ELECTRICAL)] ? $::env(MEND_ELECTRICAL) : 1}]
if {$electrical} {
    # Repair slew and capacitance on the extracted wires with a small margin, since these figures are the
    # route's own. The nets that the repair creates have none (EST-0027): repair them by the placement
    # estimate, then read the extracted parasitics again.
    #
    # MEND_SIZE_ONLY=1 leaves repair_design out and sizes every driver over the limit in place, as
    # MEND_KEEP_SIZE below does in the kept region: a repair that buffers changes a net's pins, and the route
    # of a changed long net around the held wires takes the shortest way, which crowded the mouths of the
    # channels between the middle row's macros in the closing rounds.
    # MEND_MARGIN sets another margin under the constraints' limits, in percent.
    set mend_margin [expr {[info exists ::env(MEND_MARGIN)] ? $::env(MEND_MARGIN) : 5}]
    set dbu [$block getDbUnitsPerMicron]
    set size_only [expr {[info exists ::env(MEND_SIZE_ONLY)] ? $::env(MEND_SIZE_ONLY) : 0}]
    if {!$size_only} {
        repair_design -slew_margin $mend_margin -cap_margin $mend_margin
        estimate_parasitics -placement
        repair_design -slew_margin $mend_margin -cap_margin $mend_margin
        foreach corner {slow fast} {
            read_spef -corner $corner $out/$::env(MEND_RC)_$corner.spef
        }
    }

    # Size up the driver of each net still over its slew limit on the extracted wires. repair_design buffers
    # a net by its own Steiner estimate of the wire, which reads a detoured route shorter than it is, and
    # leaves such nets as they are (on the mend run's lra_eco, 110 pins on 19 nets). Each driver takes the
    # master of its function that gives the net its lowest slew, clock buffers becoming buffers. A register,
    # whose master stays, or a driver that no master brings under the limit gets a buffer for its far loads.
    # Cells and nets held dont_touch (clock nets, the kept region) stay as they are. MEND_WIRE_SLEW=1 turns
    # this on.
    #
    # MEND_KEEP_SIZE=1 sizes the drivers inside the kept region too, but in place and sparingly: each takes
    # the weakest master of its function that brings its net under the target (the strongest if none does),
    # and none gets a buffer, so that only the nets on its own pins are routed again there.
    set wire_slew [expr {[info exists ::env(MEND_WIRE_SLEW)] ? $::env(MEND_WIRE_SLEW) : 0}]
    set keep_size [expr {[info exists ::env(MEND_KEEP_SIZE)] ? $::env(MEND_KEEP_SIZE) : 0}]
    set kept_names [dict create]
    foreach inst $kept_cells { dict set kept_names [$inst getName] $inst }
    if {$wire_slew} {
        set sized 0
        set driven 0
        set drivers [dict create]
        foreach violator [slew_violators $out/reports/$tag.wire_slew.rpt] {
            lassign $violator name limit
            set net [get_nets -of_objects [get_pins $name]]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set target [expr {$limit * (1 - $mend_margin / 100.0)}]
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {![dict exists $drivers $name] || [dict get $drivers $name] > $target} {
                dict set drivers $name $target
            }
        }
        foreach name [dict keys $drivers] {
            set target [dict get $drivers $name]
            set cell [get_cells $name]
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            set db_cell [sta::sta_to_db_inst $cell]
            set db_net [sta::sta_to_db_net $net]
            set kept_driver [expr {$keep_size && [dict exists $kept_names $name]}]
            set in_place [expr {$size_only || $kept_driver}]
            if {$kept_driver} {
                $db_cell setDoNotTouch 0
            } elseif {[$db_cell isDoNotTouch] || [$db_net isDoNotTouch]} {
                continue
            }
            set master [get_property $cell ref_name]
            set best $master
            set best_slew [net_slew $net]
            lassign [size_candidates $master] function candidates
            if {$candidates ne ""} {
                set tried {}
                foreach candidate $candidates {
                    replace_cell $cell $candidate
                    lappend tried [list [net_slew $net] $candidate]
                }
                set lowest [lindex [lsort -real -index 0 $tried] 0]
                if {$in_place} {
                    # The weakest master under the target, by drive strength
                    foreach candidate [lsort -integer -index 2 [lmap entry $tried {
                        regexp {_([0-9]+)$} [lindex $entry 1] -> strength
                        list {*}$entry $strength}]] {
                        if {[lindex $candidate 0] <= $target} {
                            set lowest [lrange $candidate 0 1]
                            break
                        }
                    }
                    if {$lowest ne "" && [lindex $lowest 0] < $best_slew} {
                        lassign $lowest best_slew best
                    }
                } elseif {$lowest ne "" && [lindex $lowest 0] < $best_slew} {
                    lassign $lowest best_slew best
                }
                replace_cell $cell $best
            }
            if {$best ne $master} {
                incr sized
                puts [format "mend: %s sized from %s to %s, %.3f ns at worst%s" $name $master $best $best_slew \
                    [expr {$kept_driver ? " (in the kept region)" : ""}]]
            }
            if {$in_place} {
                if {$kept_driver} { $db_cell setDoNotTouch 1 }
                continue
            }
            if {$best_slew > $target} {
                # The buffer takes the loads more than 50 um from the driver (all of them if none is). Behind a
                # buffer, now at its strongest, it starts at their centre, so that the buffer drives the
                # wire to them; behind another cell it starts beside that cell, which then drives the buffer
                # alone.
                set box [$db_cell getBBox]
                set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set loads {}
                set far {}
                foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
                    set x [expr {[$pin_box xCenter] / double($dbu)}]
                    set y [expr {[$pin_box yCenter] / double($dbu)}]
                    lappend loads [list $pin $x $y]
                    if {abs($x - $x0) + abs($y - $y0) > 50} { lappend far [list $pin $x $y] }
                }
                if {$far eq ""} { set far $loads }
                set x_sum 0
                set y_sum 0
                foreach load $far {
                    set x_sum [expr {$x_sum + [lindex $load 1]}]
                    set y_sum [expr {$y_sum + [lindex $load 2]}]
                }
                if {$function eq "buf"} {
                    set location [list [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]]
                } else {
                    set location [list $x0 $y0]
                }
                set buffer ${tag}_buffer_$driven
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap load $far {lindex $load 0}] \
                    -location $location -buffer_name $buffer -net_name ${buffer}_out
                puts [format "mend: %s at %.3f ns drives %d of its %d loads through %s at %.1f %.1f" $name $best_slew \
                    [llength $far] [llength $loads] $buffer {*}$location]
                incr driven
            }
        }
        puts "mend: $sized drivers sized, $driven buffered, on [dict size $drivers] nets still over their limit"
    }

    # Buffer each SRAM input still over its limit beside the pin, since its driver's wire, not the driver,
    # sets its slew. The buffer starts at the pin and is legalised with the other changes.
    set buffered 0
    set violators [slew_violators $out/reports/$tag.slew.rpt]
    set sram_inputs [dict create]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
        dict set sram_inputs [get_full_name $pin] $pin
    }
    foreach violator $violators {
        lassign $violator name limit slew
        if {![dict exists $sram_inputs $name]} continue
        set pin [dict get $sram_inputs $name]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        set buffer mend_sram_buffer_$buffered
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin -location $location \
            -buffer_name $buffer -net_name ${buffer}_out
        puts "mend: $name at $slew ns, buffered by $buffer at $location"
        incr buffered
    }
    puts "mend: $buffered SRAM inputs buffered"
} else {
    puts "mend: slew and capacitance not repaired (MEND_ELECTRICAL=0)"
}

# MEND_SETUP=1 repairs setup on the extracted wires by sizing and pin swaps only, with a small margin, for a
# path that the route lengthened after the repair before it. New nets stay with the electrical repair, whose
# buffers are timed here without their wires (EST-0027), which the margin covers.
set setup [expr {[info exists ::env(MEND_SETUP)] ? $::env(MEND_SETUP) : 0}]
if {$setup} {
    set mend_setup_margin 0.05
    repair_timing -setup -setup_margin $mend_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -max_utilization $max_utilization
    puts "mend: setup repaired by sizing with $mend_setup_margin ns of margin, worst slack [format %.3f [worst_slack -max]] ns"
}

# MEND_SETUP_SIZE=1 repairs setup by sizing without repair_timing, whose sizing stops with signal 11 in the
# global router's callback (GlobalRouter::addDirtyNet from dbInst::swapMaster) in a session where
# repair_design changed nothing before it. While the worst slack lies under the margin, each driver on the
# worst path, clock nets and the kept region aside, tries the other masters of its function (clock buffers on
# data nets as buffers), and the one change that raises the worst setup slack most, without taking the worst
# hold slack under zero or under its figure before, stays.
set setup_size [expr {[info exists ::env(MEND_SETUP_SIZE)] ? $::env(MEND_SETUP_SIZE) : 0}]
if {$setup_size} {
    set mend_setup_margin 0.05
    set hold_floor [expr {min(0.0, [worst_slack -min])}]
    for {set move 0} {$move < 20} {incr move} {
        set worst [worst_slack -max]
        if {$worst >= $mend_setup_margin} break
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set best ""
        set best_worst $worst
        foreach pin [[$path path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set net [get_nets -of_objects $pin]
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
            set master [get_property $cell ref_name]
            foreach candidate [lindex [size_candidates $master] 1] {
                if {$candidate eq $master} continue
                replace_cell $cell $candidate
                set slack [worst_slack -max]
                if {$slack > $best_worst && [worst_slack -min] >= $hold_floor} {
                    set best_worst $slack
                    set best [list $cell $candidate $master]
                }
            }
            replace_cell $cell $master
        }
        if {$best eq ""} break
        lassign $best cell candidate master
        replace_cell $cell $candidate
        puts [format "mend: %s sized from %s to %s for setup, worst slack %.3f ns" [get_full_name $cell] $master \
            $candidate $best_worst]
    }
    puts "mend: setup repaired by sizing along the worst path, worst slack [format %.3f [worst_slack -max]] ns,\
        worst hold slack [format %.3f [worst_slack -min]] ns"
}

# MEND_HOLD=1 mends hold on the extracted wires with one delay cell in front of each endpoint whose hold slack
# at either corner lies under MEND_HOLD_MARGIN (ns; 0.05 unless set). The route of every net after the
# post-route repair moves the clock tree's skew by more than that repair's hold margin: on the ddcb700 build
# 53 scan inputs and 18 functional inputs (SRAM data inputs of one bank among them) missed hold at ff, worst
# -0.132 ns (record "Routing every net after the repair"). Each cell stands beside its endpoint and drives
# that pin alone, so only two short nets are routed for it. The cell is the one of least delay, from a buffer
# up to the longest delay gate, that brings the endpoint to the margin and keeps its setup slack at the
# margin or at its figure before, whichever is lower; where none reaches the hold margin, the one with the
# most hold slack that keeps setup. Cells and nets held dont_touch stay as they are.
set mend_hold [expr {[info exists ::env(MEND_HOLD)] ? $::env(MEND_HOLD) : 0}]
if {$mend_hold} {
    set mend_hold_margin [expr {[info exists ::env(MEND_HOLD_MARGIN)] ? $::env(MEND_HOLD_MARGIN) : 0.05}]
    set delay_masters {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
        sky130_fd_sc_hd__dlygate4sd3_1}
    set dbu [$block getDbUnitsPerMicron]
    set endpoints [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $mend_hold_margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [$path_end pin]] 1
        }
    }
    puts "mend: [dict size $endpoints] endpoints under $mend_hold_margin ns of hold slack at either corner"
    set delayed 0
    set short 0
    foreach name [dict keys $endpoints] {
        set pin [get_pins $name]
        set hold_before [get_property $pin slack_min]
        if {$hold_before >= $mend_hold_margin} continue
        set net [get_nets -of_objects $pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {[[$db_pin getInst] isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
            puts "mend: $name at [format %.3f $hold_before] ns of hold is held and keeps it"
            continue
        }
        set setup_floor [expr {min($mend_hold_margin, [get_property $pin slack_max])}]
        set box [$db_pin getBBox]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        # insert_buffer takes the names as bases and returns the new cell
        set inserted [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $pin -location $location \
            -buffer_name ${tag}_hold_$delayed -net_name ${tag}_hold_${delayed}_out]
        if {[catch {$inserted getName} buffer]} { set buffer [get_full_name $inserted] }
        set cell [get_cells $buffer]
        set chosen ""
        set fallback ""
        foreach master $delay_masters {
            replace_cell $cell $master
            set hold_slack [get_property $pin slack_min]
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack < $setup_floor} break
            if {$hold_slack >= $mend_hold_margin} {
                set chosen [list $master $hold_slack]
                break
            }
            if {$fallback eq "" || $hold_slack > [lindex $fallback 1]} { set fallback [list $master $hold_slack] }
        }
        if {$chosen eq ""} {
            set chosen [expr {$fallback ne "" ? $fallback : [list [lindex $delay_masters 0] ""]}]
            incr short
        }
        lassign $chosen master hold_slack
        replace_cell $cell $master
        set hold_slack [get_property $pin slack_min]
        puts [format "mend: %s from %.3f to %.3f ns of hold through %s (%s), setup slack %.3f ns" $name $hold_before \
            $hold_slack $buffer $master [get_property $pin slack_max]]
        incr delayed
    }
    puts "mend: $delayed endpoints delayed, $short of them still under the margin; worst hold slack\
        [format %.3f [worst_slack -min]] ns, worst setup slack [format %.3f [worst_slack -max]] ns"
}

place_changes $masters $tag
set separated [fix_abutting $npc_pairs]
release_clock_nets $clock_nets
foreach inst $kept_cells { $inst setDoNotTouch 0 }
release_clock_nets $kept_nets

# Write the change: the nets whose pins changed, the marked nets and the nets over an antenna ratio
set changed [drop_changed_wires $before $tag]
set antennas [antenna_nets]
drop_wires [concat $marked $antennas]
puts "mend: [llength $changed] changed nets, [llength $marked] marked, [llength $antennas] over an antenna ratio"
write_change $out/$::env(MEND_TO) [concat $changed $marked $antennas] [concat [changed_cells $masters] $separated]
