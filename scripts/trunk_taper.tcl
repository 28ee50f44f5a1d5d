# Taper test of the trunk check (scripts/check_trunks.tcl), kept apart so that tests/cases/trunk_taper.tcl can
# run it on drawn boxes. A box is {x_min y_min x_max y_max}; pin regions are boxes of the same form.
proc near_pin {box boxes} {
    # A segment along x (or y) passes where the pin regions that hold its whole width across cover its length
    # without a gap: the router splits a piece between two pins of the net at each region's edge and narrows
    # the parts inside either, so one written segment can span two regions that meet.
    lassign $box x_min y_min x_max y_max
    set along_x [expr {$x_max - $x_min >= $y_max - $y_min}]
    if {$along_x} {
        lassign [list $x_min $x_max $y_min $y_max] low high across_low across_high
    } else {
        lassign [list $y_min $y_max $x_min $x_max] low high across_low across_high
    }
    set spans {}
    foreach pin $boxes {
        lassign $pin x_low y_low x_high y_high
        if {$along_x} {
            if {$across_low < $y_low || $across_high > $y_high} continue
            lappend spans [list $x_low $x_high]
        } else {
            if {$across_low < $x_low || $across_high > $x_high} continue
            lappend spans [list $y_low $y_high]
        }
    }
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_low span_high
        if {$span_low > $reach} break
        if {$span_high > $reach} { set reach $span_high }
        if {$reach >= $high} { return 1 }
    }
    return [expr {$reach >= $high}]
}
