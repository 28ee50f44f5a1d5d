# BUFFER TREES BY LOCATION
# A net's loads are halved along the longer side of their bounding box until each group holds at most 8 pins
# within the leaf span. Each group gets a buffer at its centre, and the groups' buffers are grouped again, level
# by level, until one net drives at most 8 of them: by count alone, or within a span that grows by the tree's
# factor at each level.
proc halve {pins span} {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= 8 && $width + $height <= $span} { return [list $pins] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$half - 1}]] $span] [halve [lrange $sorted $half end] $span]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# pins: {iterm x y} lists, already disconnected. tree: dict with prefix, leaf and upper masters, leaf span in
# database units, growth of the span by level (0 for count alone) and the signal type of the new nets.
proc split_net {net pins level tree} {
    set growth [dict get $tree growth]
    if {$level == 0} {
        set span [dict get $tree span]
    } elseif {$growth > 0} {
        set span [expr {[dict get $tree span] * pow($growth, $level)}]
    } else {
        set span 1e12
    }
    set parts [halve $pins $span]
    if {[llength $parts] == 1} {
        foreach pin $pins { [lindex $pin 0] connect $net }
        return
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $tree [expr {$level ? "upper" : "leaf"}]]]
    set inputs {}
    foreach part $parts {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $part { lindex $pin 1 }]] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $part { lindex $pin 2 }]] / double([llength $part]))}]
        set prefix [dict get $tree prefix]
        set name "${prefix}_[incr ::tree_count($prefix)]"
        set buffer [odb::dbInst_create $block $master $name]
        set part_net [odb::dbNet_create $block "${name}_net"]
        $part_net setSigType [dict get $tree type]
        [$buffer findITerm X] connect $part_net
        foreach pin $part { [lindex $pin 0] connect $part_net }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    split_net $net $inputs [expr {$level + 1}] $tree
}

proc buffer_tree {net iterms tree} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [list $iterm {*}[pin_centre $iterm]]
        $iterm disconnect
    }
    split_net $net $pins 0 $tree
}

# Loads below a net through buffers, and those buffers.
proc tree_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [tree_loads [[$inst findITerm X] getNet]] below_loads below_buffers
            lappend loads {*}$below_loads
            lappend buffers {*}$below_buffers
        } else {
            lappend loads $iterm
        }
    }
    list $loads $buffers
}

# The net above a chain of buffers.
proc tree_root {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    return $net
}

# A tree in place of the buffers that an earlier repair left below the net.
proc rebuild_tree {net tree} {
    lassign [tree_loads $net] loads buffers
    foreach iterm $loads { $iterm disconnect }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    buffer_tree $net $loads $tree
    llength $loads
}
