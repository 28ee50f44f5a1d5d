source flow/setup.tcl
read_db $build/2_1_floorplan.odb
design_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails connect straight up to TopMetal1 straps, which run north to south at 60 um per rail with VDD and
# VSS interleaved and reach the die edge, where the supply taps are. The rail stacks are four cuts wide, not the
# strap's 14 um, because full-width stacks on every rail would leave Metal2 and Metal4 almost no vertical track
# under the straps, which cover nearly half of the core's width.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 14.0 -pitch 60.0 -spacing 16.0 -offset 8.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# MACRO GRIDS
# The SRAM supply pins run upright on Metal4. Each macro gets its own Metal5 straps, with a VDD strap 9.45 um
# from its back edge, which is the middle of the VDDARRAY! band of a 64x64 macro and inside the wider bands of
# the others. Straps alternate every 15 um from there and cross every VDD! and VSS! stripe.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set back_strap [expr {$height - 9.45 - 2.0}]
    } else {
        set back_strap [expr {9.45 - 2.0}]
    }
    set offset [expr {fmod($back_strap, 30.0)}]
    if {$offset >= 15.0} {
        set offset [expr {$offset - 15.0}]
        set first GROUND
    } else {
        set first POWER
    }
    define_pdn_grid -name macro_$name -macro -instances $name -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid macro_$name -layer Metal5 -width 4.0 -pitch 30.0 -spacing 11.0 -offset $offset -starts_with $first
    add_pdn_connect -grid macro_$name -layers {Metal4 Metal5}
    add_pdn_connect -grid macro_$name -layers {Metal5 TopMetal1}
}

pdngen -dont_add_pins

# METAL5 STRAPS
# pdngen builds no via stack from a rail up through a Metal5 strap of the rail's own net, so the core's Metal5
# straps are drawn here, once the rails have their stacks to TopMetal1. Each strap lies centred on a rail of its
# own net and joins TopMetal1 through the Metal5 pads of those stacks. The straps stop 2 um short of each macro,
# where its own grid takes over.
#
# Between the macro rows the straps are 4 um wide at 30.24 um (eight rows) per rail, since the channels' buses
# need most of Metal5. The west region, which carries the block's largest east-west supply current to the taps
# at 1/6 and 1/3 and uses little Metal5 for signals, has straps 6 um wide at 22.68 um (six rows) per rail. That
# is as wide and as close as they can lie while they clear the other net's stack pads on the neighbouring rails
# by the wide-metal space, and it gives twice the east-west conductance, which the rails under packed flops
# otherwise share (runs/grid-3). A strap on both pitches changes width at the west edge of the macro columns,
# and a strap on one pitch only stops 1 um short of that edge.
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set core [$block getCoreArea]
set row [expr {round(3.78 * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set macro_boxes {}
set west_end [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
        set west_end [expr {min($west_end, [[$inst getBBox] xMin] - $clearance)}]
    }
}
# The macro grids' Metal5 straps run on past the macro's halo to the far edge of the TopMetal1 strap that
# they join, so a core strap keeps its clearance from those shapes as well as from the macro.
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal5} { lappend macro_boxes $box }
        }
    }
}
set core_straps {}

# The flow draws the grid twice. The placer's routability model reacts to the west region's Metal5 capacity by
# moving cells over the whole die, which cost route-12 1 ns of setup, so placement and the clock tree see the
# channels' straps in the west region as well (WEST_STRAPS unset). The grid with the west region's straps is
# drawn on the same floorplan (WEST_STRAPS=1) and replaces the first after the clock tree (flow/grid.py).
set channel_half [expr {round(2.0 * $dbu)}]
if {![info exists ::env(WEST_STRAPS)] || !$::env(WEST_STRAPS)} {
    foreach net_name {VDD VSS} first_row {1 4} {
        set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        for {set y [expr {[$core yMin] + $first_row * $row}]} {$y + $channel_half <= [$core yMax]} {incr y [expr {8 * $row}]} {
            set blocked {}
            foreach box $macro_boxes {
                if {[$box yMin] - $clearance < $y + $channel_half && [$box yMax] + $clearance > $y - $channel_half} {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
            set start [$core xMin]
            foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$core xMax] [$core xMax]]]] {
                if {[lindex $span 0] > $start} {
                    odb::dbSBox_create $wire $metal5 $start [expr {$y - $channel_half}] [lindex $span 0] [expr {$y + $channel_half}] STRIPE
                    lappend core_straps [list $net_name $start [lindex $span 0] $y 0]
                }
                set start [expr {max($start, [lindex $span 1])}]
            }
        }
    }
} else {
    # Pieces by net and rail: y, half width, first and last x.
    set west_half [expr {round(3.0 * $dbu)}]
    set gap [expr {round(1.0 * $dbu)}]
    foreach net_name {VDD VSS} first_row {1 4} {
        set pieces {}
        set channel_rails {}
        for {set y [expr {[$core yMin] + $first_row * $row}]} {$y + $channel_half <= [$core yMax]} {incr y [expr {8 * $row}]} {
            lappend channel_rails $y
        }
        set west_rails {}
        for {set y [expr {[$core yMin] + $first_row * $row}]} {$y + $west_half <= [$core yMax]} {incr y [expr {6 * $row}]} {
            lappend west_rails $y
        }
        foreach y $west_rails {
            set end [expr {$y in $channel_rails ? $west_end : $west_end - $gap}]
            lappend pieces [list $y $west_half [$core xMin] $end]
        }
        foreach y $channel_rails {
            set begin [expr {$y in $west_rails ? $west_end : $west_end + $gap}]
            lappend pieces [list $y $channel_half $begin [$core xMax]]
        }

        set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        foreach piece $pieces {
            lassign $piece y half_strap first last
            set blocked {}
            foreach box $macro_boxes {
                if {[$box yMin] - $clearance < $y + $half_strap && [$box yMax] + $clearance > $y - $half_strap} {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
            set start $first
            foreach span [concat [lsort -integer -index 0 $blocked] [list [list $last $last]]] {
                set stop [expr {min([lindex $span 0], $last)}]
                if {$stop > $start} {
                    odb::dbSBox_create $wire $metal5 $start [expr {$y - $half_strap}] $stop [expr {$y + $half_strap}] STRIPE
                    lappend core_straps [list $net_name $start $stop $y 0]
                }
                set start [expr {max($start, [lindex $span 1])}]
            }
        }
    }
}

set plain_straps [lsort -unique [lmap strap $core_straps { list [lindex $strap 0] [lindex $strap 3] }]]

# SUPPLY TAPS
# Supply enters only at five taps per rail, VDD beside VSS: on the north edge at 1/6, 1/2 and 5/6 of the width,
# on the south edge at 1/3 and 2/3. Each tap is a 14 um square block pin on the end of a TopMetal1 strap.
set taps [list \
    north [expr {$die_width / 6.0}] north [expr {$die_width / 2.0}] north [expr {5.0 * $die_width / 6.0}] \
    south [expr {$die_width / 3.0}] south [expr {2.0 * $die_width / 3.0}]]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps($net_name) {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
            if {[$box getDX] < [$box getDY]} {
                lappend straps($net_name) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    $term setSpecial
}

# Each tap takes the VDD strap nearest its position and the VSS strap next to it.
proc nearest_strap {candidates position} {
    set best {}
    foreach strap $candidates {
        set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $position)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$strap] }
    }
    return [lrange $best 1 2]
}

set pin_depth [expr {round(14.0 * $dbu)}]
set tap_places {}
foreach {edge x} $taps {
    set vdd_strap [nearest_strap $straps(VDD) [expr {$x * $dbu}]]
    set vss_strap [nearest_strap $straps(VSS) [expr {([lindex $vdd_strap 0] + [lindex $vdd_strap 1]) / 2.0}]]
    foreach net_name {VDD VSS} strap [list $vdd_strap $vss_strap] {
        if {$edge eq "north"} {
            set y_low [expr {[$die yMax] - $pin_depth}]
            set y_high [$die yMax]
        } else {
            set y_low [$die yMin]
            set y_high [expr {[$die yMin] + $pin_depth}]
        }
        set pin [odb::dbBPin_create [$block findBTerm $net_name]]
        odb::dbBox_create $pin $top_metal [lindex $strap 0] $y_low [lindex $strap 1] $y_high
        $pin setPlacementStatus FIRM
    }
    lappend tap_places $edge [expr {([lindex $vdd_strap 0] + [lindex $vdd_strap 1]) / 2}]
}

# The Metal5 straps within 120 um of a tap carry most of its current, so they are 8 um wide there. A widened
# strap covers the two neighbouring rails of the other net, whose via stacks to TopMetal1 are removed under it
# where the rail keeps another stack. Where it keeps none (a short rail in the street), the widened strap stops
# short of that stack.
set reach [expr {round(120.0 * $dbu)}]
set half_wide [expr {round(4.0 * $dbu)}]
set narrowest_strap [expr {round(4.0 * $dbu)}]
set spacing [expr {round(1.0 * $dbu)}]
set metal1 [$tech findLayer Metal1]

proc overlaps {box x_low y_low x_high y_high} {
    expr {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low}
}

foreach net_name {VDD VSS} other_name {VSS VDD} {
    set widened {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDX] < [$box getDY] || [$box getDY] < $narrowest_strap} continue
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach {edge x} $tap_places {
                set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
                if {abs($middle - $edge_y) > $reach} continue
                set x_low [expr {max([$box xMin], $x - $reach)}]
                set x_high [expr {min([$box xMax], $x + $reach)}]
                if {$x_low < $x_high} {
                    lappend widened [list $x_low [expr {$middle - $half_wide}] $x_high [expr {$middle + $half_wide}]]
                }
            }
        }
    }

    # Stacks of the other net, each found by its bottom via on a rail.
    set rails {}
    set stacks {}
    foreach wire [[$block findNet $other_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal1} { lappend rails $box }
            if {[$box isVia] && [string match "via1_2_*" [[$box getBlockVia] getName]]} { lappend stacks $box }
        }
    }
    set covered {}
    foreach stack $stacks {
        foreach shape $widened {
            lassign $shape x_low y_low x_high y_high
            if {[overlaps $stack [expr {$x_low - $spacing}] [expr {$y_low - $spacing}] [expr {$x_high + $spacing}] [expr {$y_high + $spacing}]]} {
                lappend covered $stack
                break
            }
        }
    }
    set doomed {}
    set kept {}
    foreach stack $covered {
        set middle [expr {([$stack yMin] + [$stack yMax]) / 2}]
        set x [expr {([$stack xMin] + [$stack xMax]) / 2}]
        set others 0
        foreach rail $rails {
            if {[$rail yMin] > $middle || [$rail yMax] < $middle || [$rail xMin] > $x || [$rail xMax] < $x} continue
            foreach sibling $stacks {
                if {$sibling ni $covered && [overlaps $sibling [$rail xMin] [$rail yMin] [$rail xMax] [$rail yMax]]} { incr others }
            }
        }
        if {$others} { lappend doomed $stack } else { lappend kept $stack }
    }

    # Remove every via and pad of a doomed stack, and cut the widened straps around the kept ones.
    set remove {}
    foreach wire [[$block findNet $other_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] in [list $metal1 $top_metal]} continue
            foreach stack $doomed {
                if {[overlaps $box [$stack xMin] [expr {[$stack yMin] - $spacing}] [$stack xMax] [expr {[$stack yMax] + $spacing}]]} {
                    lappend remove $box
                    break
                }
            }
        }
    }
    foreach box $remove {
        odb::dbSBox_destroy $box
    }

    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach shape $widened {
        lassign $shape x_low y_low x_high y_high
        set cuts {}
        foreach stack $kept {
            if {[overlaps $stack $x_low [expr {$y_low - $spacing}] $x_high [expr {$y_high + $spacing}]]} {
                lappend cuts [list [expr {[$stack xMin] - $spacing}] [expr {[$stack xMax] + $spacing}]]
            }
        }
        set start $x_low
        foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $x_high $x_high]]] {
            if {[lindex $cut 0] > $start} {
                odb::dbSBox_create $wire $metal5 $start $y_low [lindex $cut 0] $y_high STRIPE
                # Only a widened core strap gets arrays here; a widened macro strap has its grid's own.
                if {[lsearch -exact $plain_straps [list $net_name [expr {($y_low + $y_high) / 2}]]] >= 0} {
                    lappend core_straps [list $net_name $start [lindex $cut 0] [expr {($y_low + $y_high) / 2}] 1]
                }
            }
            set start [expr {max($start, [lindex $cut 1])}]
        }
    }
}

# TOPVIA1 ARRAYS
# Each core Metal5 strap joins every TopMetal1 strap of its net that it crosses through a full array of 4 x 16
# TopVia1 cuts, the macro grids' own via, in place of the four cuts of the rail stack beneath. A widened strap
# gets two arrays side by side. This takes no track below Metal5, and it carries the taps' current, which the
# four-cut stacks alone did not carry within 35% of their limit.
set array_via [$block findVia via5_6_14000_4000_4_16_840_840]
if {$array_via eq "NULL"} { error "the macro grids left no 14 x 4 um TopVia1 array to reuse" }
set array_half_x [expr {round(7.0 * $dbu)}]
set array_half_y [expr {round(2.0 * $dbu)}]
set top_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box getDX] < [$box getDY]} {
                dict lappend top_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set arrays {}
foreach net_name {VDD VSS} {
    foreach top [dict get $top_straps $net_name] {
        lassign $top top_x_low top_y_low top_x_high top_y_high
        set x [expr {($top_x_low + $top_x_high) / 2}]
        # Crossings by strap centre: a widened strap covers its plain strap there.
        set crossings [dict create]
        foreach strap $core_straps {
            lassign $strap strap_net x_low x_high y wide
            if {$strap_net ne $net_name || $x_low > $x - $array_half_x || $x_high < $x + $array_half_x} continue
            if {$y - $array_half_y < $top_y_low || $y + $array_half_y > $top_y_high} continue
            if {![dict exists $crossings $y] || $wide} { dict set crossings $y $wide }
        }
        dict for {y wide} $crossings {
            set centres [expr {$wide ? [list [expr {$y - $array_half_y}] [expr {$y + $array_half_y}]] : [list $y]}]
            foreach centre $centres {
                lappend arrays [list $net_name [expr {$x - $array_half_x}] [expr {$centre - $array_half_y}] [expr {$x + $array_half_x}] [expr {$centre + $array_half_y}]]
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach array $arrays {
        lassign $array array_net x_low y_low x_high y_high
        if {$array_net ne $net_name} continue
        odb::dbSBox_create $wire $array_via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
    }
}

# A rail stack's TopVia1 cuts that come closer than the cut spacing to another TopVia1 array of its net,
# either one of these or a macro grid's where it runs past the macro's edge, are removed, and a Metal5 patch
# the size of the removed via's Metal5 keeps the stack joined to the strap. Cut rows and columns are read from
# the via's name (via5_6_W_H_ROWS_COLUMNS_XPITCH_YPITCH), with cuts of 0.42 um.
proc cut_region {box} {
    set fields [split [[$box getBlockVia] getName] _]
    lassign [lrange $fields 4 7] rows columns x_pitch y_pitch
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half_x [expr {(($columns - 1) * $x_pitch + 420) / 2}]
    set half_y [expr {(($rows - 1) * $y_pitch + 420) / 2}]
    list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}
if {$dbu != 1000} { error "the via cut arithmetic assumes 1000 database units per micron" }
set top_via_spacing 420
set removed_cuts 0
foreach net_name {VDD VSS} {
    set large {}
    set small {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via_name [[$box getBlockVia] getName]
            if {[string match "via5_6_*_440_*" $via_name]} {
                lappend small $box
            } elseif {[string match "via5_6_*" $via_name]} {
                lappend large [cut_region $box]
            }
        }
    }
    # Arrays by 20 um bucket, so that each stack is held only against the arrays near it. An array is listed in
    # every bucket within 8 um of it, more than half of the widest stack.
    set bucket 20000
    set reach_bucket 8000
    set buckets [dict create]
    foreach other $large {
        lassign $other x_low y_low x_high y_high
        for {set i [expr {($x_low - $reach_bucket) / $bucket}]} {$i <= ($x_high + $reach_bucket) / $bucket} {incr i} {
            for {set j [expr {($y_low - $reach_bucket) / $bucket}]} {$j <= ($y_high + $reach_bucket) / $bucket} {incr j} {
                dict lappend buckets "$i,$j" $other
            }
        }
    }
    set patches {}
    foreach box $small {
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]"
        if {![dict exists $buckets $key]} continue
        lassign [cut_region $box] x_low y_low x_high y_high
        foreach other [dict get $buckets $key] {
            lassign $other other_x_low other_y_low other_x_high other_y_high
            if {$other_x_low < $x_high + $top_via_spacing && $other_x_high > $x_low - $top_via_spacing &&
                    $other_y_low < $y_high + $top_via_spacing && $other_y_high > $y_low - $top_via_spacing} {
                lappend patches [list [expr {$x_low - 100}] [expr {$y_low - 100}] [expr {$x_high + 100}] [expr {$y_high + 100}]]
                odb::dbSBox_destroy $box
                incr removed_cuts
                break
            }
        }
    }
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach patch $patches {
        odb::dbSBox_create $wire $metal5 {*}$patch STRIPE
    }
}
puts "FLOW TopVia1 arrays on core Metal5 straps: [llength $arrays]; rail stack TopVia1 removed beside arrays: $removed_cuts"

# SUPPLY CHECKS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db [expr {[info exists ::env(GRID_OUT)] ? $::env(GRID_OUT) : "$build/2_2_pdn.odb"}]
