# Masters that a repair on a routed database never picks as new ones: registers, latches, clock gates and
# clock buffers, so that none of them is resized and the clock tree and its sinks keep their masters. Marking
# the cells dont_touch instead stops buffering in front of their data pins (RSZ-3006).
set frozen_masters {*__df* *__edf* *__sdf* *__dlx* *__dlr* *__dlclkp* *__sdlclkp* *__clkbuf* *__clkinv* *__clkdlybuf*}
proc freeze_masters {} {
    set_dont_use [get_lib_cells $::frozen_masters]
}

# Mark every clock net dont_touch, so that repair neither buffers nor resizes on it, and return the nets
proc hold_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            lappend nets $net
        }
    }
    return $nets
}

proc release_clock_nets {nets} {
    foreach net $nets { $net setDoNotTouch 0 }
}
