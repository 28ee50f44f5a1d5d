set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/cta/6_final.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scope [expr {[info exists ::env(TRUNK_SCOPE)] ? $::env(TRUNK_SCOPE) : "wires"}]
if {$scope ni {wires rule}} { error "TRUNK_SCOPE must be wires or rule, not $scope" }

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# CLOCK NETWORK
# The nets below each clock port through buffers, inverters and clock gates, as the clock-tree stage walks them.
proc tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net in $found} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {[string match "sg13g2_sdfrbp_*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

set trunks {}
set leaves 0
foreach port {clk pclk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "no net on clock port $port" }
    set count 0
    foreach net [tree_nets [$term getNet]] {
        if {[leaf $net]} {
            incr leaves
        } else {
            lappend trunks $net
            incr count
        }
    }
    puts "trunk nets below $port: $count"
}
puts "clock network: [llength $trunks] trunk nets, $leaves leaf nets"
if {[llength $trunks] == 0} { error "no trunk nets found" }

# RULE
# The rule itself must still be double width and double spacing on Metal2 to Metal5.
set rule_layers {Metal2 Metal3 Metal4 Metal5}
set failures {}
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    lappend failures "rule clock_trunk: not in the database"
} else {
    foreach layer_name $rule_layers {
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend failures "rule clock_trunk: no entry for $layer_name"
            continue
        }
        set width [$layer_rule getWidth]
        set spacing [$layer_rule getSpacing]
        puts "rule clock_trunk $layer_name: width [microns $width] um, spacing [microns $spacing] um"
        if {$width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing]} {
            lappend failures "rule clock_trunk: $layer_name width [microns $width] spacing [microns $spacing] um,\
                below twice [microns [$layer getWidth]] and [microns [$layer getSpacing]] um"
        }
    }
}

# WIRES
# The detailed router narrows a rule's wires to the default width on the pin's own layer and the one above,
# within its taper box, so narrow Metal2 segments there are counted apart. The router builds that box from the
# bounding box of the pin's access points grown by three Metal1 pitches, rounds its far edge up to the next
# line of its maze grid and lets a narrow piece run one grid line past it (FlexDRWorker::routeNet_prep and
# splitPathSeg). The grid here is the tracks, every Metal2 pitch in x and every Metal1 pitch in y. The pin box
# grown by three Metal1 pitches and two grid steps, and by half the narrow wire's width for its outline, bounds
# that region. A piece that joins two pins of the net is split at the edges of both regions, and each part
# inside either is narrowed, so a narrow segment passes where the regions of the net's pins cover its length
# (route-9's sizing ECO trial: a 3.1 um stub between a buf_16 output and the buf_8 input 2.5 um below it).
# Any other narrow segment fails.
set metal1_pitch [[$tech findLayer Metal1] getPitch]
set metal2 [$tech findLayer Metal2]
set half_width [expr {[$metal2 getWidth] / 2}]
set taper_x [expr {3 * $metal1_pitch + 2 * [$metal2 getPitch] + $half_width}]
set taper_y [expr {3 * $metal1_pitch + 2 * $metal1_pitch + $half_width}]
puts "taper allowance beyond the pin box: [microns $taper_x] um in x, [microns $taper_y] um in y"
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $::taper_x}] [expr {[$box yMin] - $::taper_y}] \
            [expr {[$box xMax] + $::taper_x}] [expr {[$box yMax] + $::taper_y}]]
    }
    return $boxes
}

source [file join [file dirname [info script]] trunk_taper.tcl]

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set checked 0
set tapered 0
set tapered_length 0
foreach net $trunks {
    set name [$net getName]
    set net_rule [$net getNonDefaultRule]
    set rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
    set problems {}
    if {$rule_name ne "clock_trunk"} { lappend problems "rule $rule_name" }

    set lengths {}
    set narrowest {}
    if {$scope eq "rule"} {
        set guides [llength [$net getGuides]]
        if {$guides == 0} { lappend problems "no route guides" }
        set routing "$guides guides"
    } else {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend problems "no wires"
        } else {
            set pins [pin_boxes $net]
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} continue
                    set layer_name [[$shape getTechLayer] getName]
                    if {$layer_name ni $rule_layers} continue
                    set box [$shape getBox]
                    set width [expr {min([$box dx], [$box dy])}]
                    set length [expr {max([$box dx], [$box dy])}]
                    dict incr lengths $layer_name $length
                    if {$width >= 2 * [[$shape getTechLayer] getWidth]} continue
                    if {$layer_name eq "Metal2" && [near_pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pins]} {
                        incr tapered
                        incr tapered_length $length
                        continue
                    }
                    if {$narrowest eq "" || $width < [lindex $narrowest 0]} {
                        set narrowest [list $width $layer_name [$box xMin] [$box yMin]]
                    }
                }
            }
            if {[dict size $lengths] == 0} { lappend problems "no wires on Metal2 to Metal5" }
            if {$narrowest ne ""} {
                lassign $narrowest width layer_name x y
                lappend problems "$layer_name segment [microns $width] um wide at ([microns $x], [microns $y])"
            }
        }
        set routing [join [lmap {layer length} $lengths { format "%s %.1f um" $layer [expr {$length / double($dbu)}] }] ", "]
    }
    incr checked
    set routing [expr {$routing eq "" ? "" : " ($routing)"}]
    if {[llength $problems]} {
        lappend failures "$name: [join $problems {, }]"
        puts "TRUNK FAIL $name: [join $problems {, }]$routing"
    } else {
        puts "TRUNK $name: rule $rule_name$routing"
    }
}

# VERDICT
if {$scope eq "wires"} {
    puts "Metal2 segments at default width beside a pin (router taper): $tapered, [microns $tapered_length] um"
} else {
    puts "wire widths not judged: TRUNK_SCOPE=rule reads the rule and the route guides only"
}
puts "trunk_rule: [llength $trunks] trunk nets, $checked checked, [llength $failures] failed"
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures] > 50} { puts "FAIL and [expr {[llength $failures] - 50}] more" }
if {[llength $failures] || $checked != [llength $trunks]} {
    exit 1
}
