source flow/setup.tcl
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# SPECIFICATION FIGURES
proc section {text title} {
    set lines [split $text "\n"]
    set start [lsearch -exact $lines $title]
    if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} { return "" }
    set body {}
    foreach line [lrange $lines $start+2 end] {
        if {[regexp {^[-=~]{3,}$} $line]} {
            set body [lrange $body 0 end-1]
            break
        }
        lappend body $line
    }
    join $body " "
}

set file [open doc/spec.rst]
set spec [read $file]
close $file
set floorplan [section $spec Floorplan]
set clocking [section $spec Clocking]
if {$floorplan eq ""} { error "doc/spec.rst has no section Floorplan" }
if {$clocking eq ""} { error "doc/spec.rst has no section Clocking" }
if {![regexp {sized for ([0-9.]+)% utilization} $floorplan -> utilization_bar]} {
    error "section Floorplan states no utilization"
}

# DATABASE
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/cta/6_final.odb"}]
read_db $odb
design_settings
set ::clock_tree_built 1
read_sdc constraints/cta_func.sdc
estimate_parasitics -placement
puts "parasitics: placement estimate with the layer values of flow/setup.tcl, on $odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || [llength $macros] == 0} { error "$odb holds $cells cells and [llength $macros] macros" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.0f um2, %d cells %.0f um2 (no fill or decap), %d macros %.0f um2" \
    $core_area $cells $cell_area [llength $macros] $macro_area]
puts [format "utilization, cells and macros over the core: %.2f%% (bar %.1f%%, section Floorplan)" $utilization $utilization_bar]
puts [format "cell utilization of the core less the macros: %.2f%% (no bar in the specification)" $free_utilization]
if {$utilization > $utilization_bar} {
    fail [format "utilization %.2f%% above %.1f%%" $utilization $utilization_bar]
}

# CLOCK NETWORK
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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late (max) rise arrival at one corner. The pin property gives only the worst over both corners.
proc arrival {name corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 4 [get_pins $name]
    set text [utl::redirectStringEnd]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
        error "no rise arrival at $name ($corner): [string trim $text]"
    }
    return $time
}

proc figures {times} {
    set count [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $count $low $high [expr {[tcl::mathop::+ {*}$times] / $count}] [expr {$high - $low}]
}

set corners {slow fast}
set clock_nets {}
foreach port {clk pclk} {
    if {[llength [get_clocks -quiet $port]] == 0} {
        fail "no clock $port in constraints/cta_func.sdc"
        continue
    }
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "no net on clock port $port"
        continue
    }
    set nets [tree_nets [$term getNet]]
    dict set clock_nets $port $nets
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$master isSequential] || [regexp {^sg13g2_s?lgcp_} [$master getName]]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins [pin_name $iterm] }
        }
    }
    if {[llength $pins] == 0} {
        fail "clock $port reaches no register"
        continue
    }
    foreach corner $corners {
        set times [lmap name $pins { arrival $name $corner }]
        lassign [figures $times] count low high mean spread
        puts [format "clock %s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns (no bar in the specification)" \
            $port $corner $count $low $high $mean $spread]
    }
}

# SRAM CLOCK LEAD
# The lead is the mean clock arrival of the registers that launch into a macro's inputs less the arrival at its
# clock pins. Its window comes from sign-off's slacks at the macro pins, which scripts/lead_window.py reads, so
# this check only measures it.
set clk_nets [expr {[dict exists $clock_nets clk] ? [dict get $clock_nets clk] : {}}]
set launch_registers {}
foreach inst $macros {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set names {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[string match "sg13g2_sdfrbp_*" [get_property $cell ref_name]]} {
            lappend names "[get_full_name $cell]/CLK"
        }
    }
    dict set launch_registers [$inst getName] [lsort -unique $names]
}

set leads 0
foreach inst $macros {
    set name [$inst getName]
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[string match "*CLK" [[$iterm getMTerm] getName]] && [$iterm getNet] in $clk_nets} {
            lappend clock_pins [pin_name $iterm]
        }
    }
    set registers [dict get $launch_registers $name]
    if {[llength $clock_pins] == 0 || [llength $registers] == 0} {
        fail "SRAM $name: [llength $clock_pins] clock pins on clk, [llength $registers] launching registers"
        continue
    }
    foreach corner $corners {
        lassign [figures [lmap pin $clock_pins { arrival $pin $corner }]] - - - macro_time
        lassign [figures [lmap pin $registers { arrival $pin $corner }]] - - - launch_time
        set lead [expr {$launch_time - $macro_time}]
        puts [format "SRAM clock %s %s: %d clock pins at %.3f ns, %d launching registers at %.3f ns, lead %.3f ns" \
            $name $corner [llength $clock_pins] $macro_time [llength $registers] $launch_time $lead]
    }
    incr leads
}
if {$leads == 0} { fail "no SRAM clock lead measured" }

# VERDICT
puts "clock_util: [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
