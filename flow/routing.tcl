# OPEN NETS
# After a route the shapes of every net are joined where they overlap on a common layer (a via on both of its
# layers, a terminal on any), and a net whose terminals fall in more than one piece is open. Incremental routes
# left pclk short of its port and two clock nets in pieces, which only sign-off's LVS found (route-8).
# flow/eco3.tcl sources these procedures; flow/eco2.tcl holds the same ones inline.
proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$shape getTechLayer] getName]]
}

proc terminal_pieces {net} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set items {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend items [list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set first_term [llength $items]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend items [list * [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend items [list * [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $items $i] layers_i x_low y_low x_high y_high
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $items $j] layers_j u_low v_low u_high v_high
            if {$u_low > $x_high || $u_high < $x_low || $v_low > $y_high || $v_high < $y_low} continue
            if {$layers_i ne "*" && $layers_j ne "*"} {
                set common 0
                foreach layer $layers_i { if {$layer in $layers_j} { set common 1 } }
                if {!$common} continue
            }
            set a $i
            while {$parent($a) != $a} { set a $parent($a) }
            set b $j
            while {$parent($b) != $b} { set b $parent($b) }
            if {$a != $b} { set parent($a) $b }
        }
    }
    set roots {}
    for {set i $first_term} {$i < $count} {incr i} {
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        if {$a ni $roots} { lappend roots $a }
    }
    llength $roots
}

proc open_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL" || [terminal_pieces $net] > 1} { lappend open $net }
    }
    return $open
}


# FIXED WIRES
# The detailed router leaves a net alone, as an obstacle, when the first path of its wire is FIXED; it rips up
# and reroutes any ROUTED net where it repairs. set_wire_type writes a net's wire again with every path of the
# given type, the shapes unchanged, and stops if any shape differs. The Tcl interface cannot read a patch
# rectangle (RECT) from a wire, so wire_rects reads every net's patches, in order, from a DEF of the block.
proc wire_rects {def_file dbu} {
    set handle [open $def_file]
    set rects [dict create]
    set units ""
    set in_nets 0
    set name ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            if {[regexp {^NETS \d+} $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} continue
        foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT (?:MASK \d+ )?\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
            dict lappend rects $name [list $x1 $y1 $x2 $y2]
        }
    }
    close $handle
    if {!$in_nets} { error "$def_file has no NETS section" }
    if {$units != $dbu} { error "$def_file: $units DEF units a micron, the database $dbu" }
    return $rects
}

proc wire_signature {wire} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend shapes [list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Names the nets among rows of {net rects} whose patches in a new DEF of the block differ from the rects given.
proc changed_wire_rects {def_file dbu rows} {
    set now [wire_rects $def_file $dbu]
    set changed {}
    foreach row $rows {
        lassign $row net rects
        set name [$net getName]
        set found [expr {[dict exists $now $name] ? [dict get $now $name] : {}}]
        if {$found ne $rects} { lappend changed $name }
    }
    return $changed
}

proc junction {junctions id net} {
    if {![dict exists $junctions $id]} { error "net [$net getName]: junction $id is not a point or via" }
    return [dict get $junctions $id]
}

# drop_last leaves out the end of the wire's last segment, as a faulty encoding would; only the fault case asks
# for it.
proc set_wire_type {net type rects {drop_last 0}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set before [wire_signature $wire]
    # Decode every operation first, with the junction ids that later branches refer to.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set op [$decoder next]
    while {$op != $::odb::dbWireDecoder_END_DECODE} {
        set next_op ""
        if {$op == $::odb::dbWireDecoder_PATH} {
            set record [list PATH [$decoder getLayer] ""]
            if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                $decoder next
                lset record 2 [$decoder getRule]
            }
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            set record [list JUNCTION [$decoder getJunctionValue] "" "" ""]
            if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                $decoder next
                lset record 2 [$decoder getRule]
            }
            set point_op [$decoder next]
            if {$point_op == $::odb::dbWireDecoder_POINT_EXT} {
                lset record 3 [lindex [$decoder getPoint_ext] 2]
            } elseif {$point_op != $::odb::dbWireDecoder_POINT} {
                error "net [$net getName]: a junction not followed by its point"
            }
            lset record 4 [$decoder getJunctionId]
        } elseif {$op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set record [list [expr {$op == $::odb::dbWireDecoder_SHORT ? "SHORT" : "VWIRE"}] \
                [$decoder getJunctionValue] [$decoder getLayer] ""]
            if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                $decoder next
                lset record 3 [$decoder getRule]
            }
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            set record [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            set record [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set record [list VIA [$decoder getVia] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set record [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set record [list RECT]
        } elseif {$op == $::odb::dbWireDecoder_ITERM} {
            set record [list ITERM [$decoder getITerm]]
        } elseif {$op == $::odb::dbWireDecoder_BTERM} {
            set record [list BTERM [$decoder getBTerm]]
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            # The rule that the encoder repeats along a path of a non-default rule.
            set record {}
        } else {
            error "net [$net getName]: wire operation $op not handled"
        }
        if {[llength $record]} { lappend ops $record }
        set op [$decoder next]
    }
    if {$drop_last} {
        for {set i [expr {[llength $ops] - 1}]} {$i >= 1} {incr i -1} {
            if {[lindex $ops $i 0] in {POINT POINT_EXT} && [lindex $ops $i-1 0] in {POINT POINT_EXT}} {
                set ops [lreplace $ops $i $i]
                break
            }
        }
    }
    # Encode them again with the new type; junction ids map from the old stream to the new one.
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach record $ops {
        switch [lindex $record 0] {
            PATH {
                lassign $record - layer rule
                if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            JUNCTION {
                lassign $record - id rule ext point_id
                set id [junction $junctions $id $net]
                if {$ext eq ""} {
                    if {$rule eq ""} { $encoder newPath $id $type } else { $encoder newPath $id $type $rule }
                } else {
                    if {$rule eq ""} { $encoder newPathExt $id $ext $type } else { $encoder newPathExt $id $ext $type $rule }
                }
            }
            SHORT - VWIRE {
                lassign $record kind id layer rule
                set id [junction $junctions $id $net]
                set command [expr {$kind eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
                if {$rule eq ""} { $encoder $command $id $layer $type } else { $encoder $command $id $layer $type $rule }
            }
            POINT {
                lassign $record - x y id
                dict set junctions $id [$encoder addPoint $x $y]
            }
            POINT_EXT {
                lassign $record - x y ext id
                dict set junctions $id [$encoder addPoint $x $y $ext]
            }
            VIA {
                lassign $record - via id
                dict set junctions $id [$encoder addVia $via]
            }
            TECH_VIA {
                lassign $record - via id
                dict set junctions $id [$encoder addTechVia $via]
            }
            RECT {
                if {[llength $rects] == 0} { error "net [$net getName]: more patches than the DEF gives" }
                $encoder addRect {*}[lindex $rects 0]
                set rects [lrange $rects 1 end]
            }
            ITERM { $encoder addITerm [lindex $record 1] }
            BTERM { $encoder addBTerm [lindex $record 1] }
        }
    }
    if {[llength $rects]} { error "net [$net getName]: fewer patches than the DEF gives" }
    $encoder end
    if {[wire_signature $wire] ne $before} { error "net [$net getName]: its shapes changed when written as $type" }
}

# ROUTER'S CHECKER
# Writes the block's database, runs the router's checker on it in a session of its own, and returns the report.
# Run in the session that routed, the checker missed a short against a FIXED wire (runs/route-16).
proc fresh_checker {build} {
    write_db $build/5_5_eco3_check.odb
    set handle [open $build/5_5_eco3_check.tcl w]
    puts $handle "read_db $build/5_5_eco3_check.odb"
    puts $handle "drt::check_drc -output_file $build/5_5_eco3_check.rpt"
    puts $handle "puts \"ECO3 CHECKER DONE\""
    close $handle
    file delete -force $build/5_5_eco3_check.rpt
    exec openroad -exit -no_init -no_splash -threads 8 $build/5_5_eco3_check.tcl >& $build/5_5_eco3_check.log
    file delete $build/5_5_eco3_check.odb
    set handle [open $build/5_5_eco3_check.log]
    set log [read $handle]
    close $handle
    if {![string match "*ECO3 CHECKER DONE*" $log]} { error "the router's checker did not finish ($build/5_5_eco3_check.log)" }
    # The checker may write no report when it finds nothing.
    if {![file exists $build/5_5_eco3_check.rpt]} { close [open $build/5_5_eco3_check.rpt w] }
    return $build/5_5_eco3_check.rpt
}

# One row a marker of the checker's report: the nets that it names and its box in microns.
proc checker_markers {report} {
    set handle [open $report]
    set markers {}
    set nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source [regexp -all -inline {net:\S+} $sources] { lappend nets [string range $source 4 end] }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $nets [list $x1 $y1 $x2 $y2]]
        }
    }
    close $handle
    return $markers
}
