# SRAM PIN DIODES
# check_antennas knows of an SRAM only what its LEF states (one partial metal area on Metal2 a pin), not the
# metal and gates inside it, which the kit's rules count on the GDS: an SRAM's own wire takes up to 41% of the
# technology LEF's ratio of 200, and the router's long nets to the SRAM pins add the rest. So every SRAM input
# gets an sg13g2_antennanp beside its pin, and every gate that an SRAM output drives gets one beside that gate,
# whether or not check_antennas finds the net long. Each pin needs a diode of its own on its net within
# macro_diode_reach. Cells placed here are left for the next detailed_placement. make antenna-strict judges
# the result on the GDS.
set ::macro_diode_reach 50.0

# One row a pin that needs a diode: the net, the pin's centre in microns, and the pin's name.
proc macro_diode_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins [list $net {*}[macro_diode_centre $iterm $dbu] [$iterm getName]]
            } elseif {$direction eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set master [[$sink getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
                    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
                    lappend pins [list $net {*}[macro_diode_centre $sink $dbu] [$sink getName]]
                }
            } else {
                error "SRAM pin [$iterm getName] is neither an input nor an output"
            }
        }
    }
    return $pins
}

proc macro_diode_centre {iterm dbu} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pairs each pin with a diode of its own on its net, closest pairs first. Returns one row a pin that has no
# diode within reach (the pin's row and the distance to the nearest diode on its net, or -1 with none), and
# sets ::macro_diode_farthest to the farthest diode that a pin took.
proc macro_diode_unpaired {pins dbu} {
    set ::macro_diode_farthest 0.0
    set by_net [dict create]
    foreach pin $pins { dict lappend by_net [[lindex $pin 0] getId] $pin }
    set unpaired {}
    dict for {id net_pins} $by_net {
        set net [lindex $net_pins 0 0]
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [macro_diode_centre $iterm $dbu]
            }
        }
        set pairs {}
        set nearest [lrepeat [llength $net_pins] -1]
        for {set p 0} {$p < [llength $net_pins]} {incr p} {
            lassign [lindex $net_pins $p] - x y
            for {set d 0} {$d < [llength $diodes]} {incr d} {
                lassign [lindex $diodes $d] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {[lindex $nearest $p] < 0 || $distance < [lindex $nearest $p]} { lset nearest $p $distance }
                if {$distance <= $::macro_diode_reach} { lappend pins_pairs($id) [list $distance $p $d] }
            }
        }
        set pin_taken [dict create]
        set diode_taken [dict create]
        if {[info exists pins_pairs($id)]} {
            foreach pair [lsort -real -index 0 $pins_pairs($id)] {
                lassign $pair distance p d
                if {[dict exists $pin_taken $p] || [dict exists $diode_taken $d]} continue
                dict set pin_taken $p 1
                dict set diode_taken $d 1
                if {$distance > $::macro_diode_farthest} { set ::macro_diode_farthest $distance }
            }
        }
        for {set p 0} {$p < [llength $net_pins]} {incr p} {
            if {![dict exists $pin_taken $p]} { lappend unpaired [list [lindex $net_pins $p] [lindex $nearest $p]] }
        }
    }
    return $unpaired
}

# Adds a diode for every pin that has none within reach, placed at the pin (below an SRAM's bottom edge or
# above its top edge), and returns how many were added.
proc insert_macro_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} { error "no sg13g2_antennanp in the libraries" }
    set width [$master getWidth]
    set height [$master getHeight]
    set added 0
    foreach row [macro_diode_unpaired [macro_diode_pins] $dbu] {
        lassign [lindex $row 0] net x y name
        set px [expr {round($x * $dbu) - $width / 2}]
        set py [expr {round($y * $dbu) - $height / 2}]
        set inst [[$block findITerm $name] getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$py - [$box yMin] < [$box yMax] - $py} {
                set py [expr {[$box yMin] - $height}]
            } else {
                set py [$box yMax]
            }
        }
        set n 0
        while {[$block findInst "macro_diode_$n"] ne "NULL"} { incr n }
        set diode [odb::dbInst_create $block $master "macro_diode_$n"]
        $diode setLocation $px $py
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    global_connect
    puts "FLOW SRAM pin diodes added: $added"
    return $added
}

# Counts the pins without a diode of their own within reach, lists the first few, and returns the count.
proc check_macro_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [macro_diode_pins]
    if {[llength $pins] == 0} { error "no SRAM pins found" }
    set unpaired [macro_diode_unpaired $pins $dbu]
    foreach row [lrange $unpaired 0 9] {
        lassign $row pin nearest
        lassign $pin net x y name
        puts [format "FLOW SRAM pin diode missing: %s (net %s, nearest diode on it %.1f um)" $name [$net getName] $nearest]
    }
    puts [format "FLOW SRAM pin diodes: %d pins, %d without a diode of their own within %.0f um, farthest diode %.1f um" \
        [llength $pins] [llength $unpaired] $::macro_diode_reach $::macro_diode_farthest]
    return [llength $unpaired]
}

# Adds and legalizes diodes until every pin has one within reach, in three rounds at most: legalization can
# push a diode out of reach where many pins need one.
proc place_macro_diodes {} {
    for {set round 1} {$round <= 3} {incr round} {
        if {[insert_macro_diodes] == 0} return
        detailed_placement
    }
}
