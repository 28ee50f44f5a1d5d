read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    format %.2f [expr {$value / double($dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![string match "sg13g2_fill*" [[$inst getMaster] getName]] && ![string match "sg13g2_decap*" [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}

# OUTLINE AND UTILIZATION
# The core is twice as wide as tall. Cells and macros fill at most 53% of it, the figure that the outline was
# sized for with the growth of the clock tree and repair still to come.
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 2.0) < 0.01}] outline "core [format %.2f $core_width] x [format %.2f $core_height] um, ratio [format %.3f $ratio]"

set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {$utilization <= 53.0 && $utilization >= 30.0}] utilization "[format %.1f $utilization]% of the core, cells and macros"

# MACROS
set expected {
    u_row0 MX u_row1 MX u_list0 R0 u_list1 R0 u_gate0 MX u_gate1 MX
    u_bank4 R0 u_bank5 R0 u_bank2 MX u_bank3 MX u_bank0 R0 u_bank1 R0
}
result [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros"
foreach {name orientation} $expected {
    set found {}
    foreach inst $macros {
        if {[string match "$name\[./\]*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        result 0 "macro $name" "[llength $found] macros under $name"
        continue
    }
    set inst [lindex $found 0]
    set actual [$inst getOrient]
    result [expr {$actual eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "orientation $name" "$actual, [$inst getPlacementStatus], expected $orientation and fixed"
}
foreach inst $macros {
    result [expr {[$inst getOrient] in {R0 MX}}] "rotation [$inst getName]" "[$inst getOrient] (R0 or MX only)"
}

# KEEP-OUTS
# No standard cell lies within 6 um of a macro.
set halo [expr {round(6.0 * $dbu) - 1}]
set intruders 0
set example ""
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo
            && [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
            incr intruders
            if {$example eq ""} { set example " (first [$inst getName] beside [$macro getName])" }
        }
    }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within 6 um of a macro$example"

set unplaced 0
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
result [expr {$unplaced == 0 && [llength $cells] > 0}] placed "[llength $cells] cells, $unplaced unplaced"

# SIGNAL PINS
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc pin_place {term} {
    global die
    set pins [$term getBPins]
    if {[llength $pins] != 1} { return [list none 0 0 ""] }
    set pin [lindex $pins 0]
    set boxes [$pin getBoxes]
    if {[llength $boxes] != 1} { return [list none 0 0 ""] }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    return [list $edge $x $y [[$box getTechLayer] getName]]
}

set west [split [string trim [exec python3 scripts/west_pin_order.py]] "\n"]
if {[llength $west] != 184} { error "west pin list has [llength $west] pins" }
set north_street {clk rst_n}
set north_west [concat alert_warn alert_crit [bits alert_track 6] test_mode scan_en [bits scan_in 8] [bits scan_out 8]]

set signal_terms {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { lappend signal_terms [$term getName] }
}
set listed [concat $west $north_street $north_west]
set unknown {}
foreach name $signal_terms {
    if {$name ni $listed} { lappend unknown $name }
}
result [expr {[llength $unknown] == 0 && [llength $signal_terms] == [llength $listed]}] ports \
    "[llength $signal_terms] signal ports, [llength $listed] planned, unplanned: [lrange $unknown 0 5]"

set wrong_edge {}
set wrong_layer {}
set previous -1
set out_of_order {}
foreach name $west {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { lappend wrong_edge "$name (missing)"; continue }
    lassign [pin_place $term] edge x y layer
    if {$edge ne "west"} { lappend wrong_edge "$name ($edge)" }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend wrong_layer "$name ($layer)" }
    if {$y <= $previous} { lappend out_of_order $name }
    set previous $y
}
result [expr {[llength $out_of_order] == 0}] "pin order" "west edge south to north, [llength $west] pins, out of order: [lrange $out_of_order 0 5]"

# The core clock and reset enter over the street between the macro columns, the alerts and test pins over the
# west region, west of every macro.
set column_a [$die xMax]
set street_low [$die xMin]
set street_high [$die xMax]
foreach macro $macros {
    set box [$macro getBBox]
    set column_a [expr {min($column_a, [$box xMin])}]
}
foreach macro $macros {
    if {[string match "u_bank0\[./\]*" [$macro getName]]} { set street_low [[$macro getBBox] xMax] }
    if {[string match "u_bank1\[./\]*" [$macro getName]]} { set street_high [[$macro getBBox] xMin] }
}
foreach name [concat $north_street $north_west] {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { lappend wrong_edge "$name (missing)"; continue }
    lassign [pin_place $term] edge x y layer
    if {$edge ne "north"} { lappend wrong_edge "$name ($edge)"; continue }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend wrong_layer "$name ($layer)" }
    if {$name in $north_street && ($x < $street_low || $x > $street_high)} { lappend wrong_edge "$name (x [microns $x], not over the street)" }
    if {$name in $north_west && $x > $column_a} { lappend wrong_edge "$name (x [microns $x], not over the west region)" }
}
result [expr {[llength $wrong_edge] == 0}] "pin sides" "wrong: [lrange $wrong_edge 0 5]"
result [expr {[llength $wrong_layer] == 0}] "pin layers" "signal pins on Metal2 to Metal5, wrong: [lrange $wrong_layer 0 5]"

# SUPPLY TAPS
# Five taps per rail on TopMetal1, VDD beside VSS: north at 1/6, 1/2 and 5/6 of the width, south at 1/3 and 2/3,
# each within one strap pitch (60 um) of its place.
set width [$die dx]
set places [list north [expr {$width / 6}] north [expr {$width / 2}] north [expr {5 * $width / 6}] \
    south [expr {$width / 3}] south [expr {2 * $width / 3}]]
set pitch [expr {60 * $dbu}]
foreach net_name {VDD VSS} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        result 0 "taps $net_name" "no block pin"
        continue
    }
    set taps {}
    set bad {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                set edge inside
            }
            if {$layer ne "TopMetal1"} { lappend bad "$layer" }
            lappend taps $edge $x
        }
    }
    set missing {}
    foreach {edge place} $places {
        set hit 0
        foreach {tap_edge x} $taps {
            if {$tap_edge eq $edge && abs($x - $place) <= $pitch} { set hit 1 }
        }
        if {!$hit} { lappend missing "$edge [microns $place]" }
    }
    result [expr {[llength $taps] == 10 && [llength $missing] == 0 && [llength $bad] == 0}] "taps $net_name" \
        "[expr {[llength $taps] / 2}] pins, missing: $missing, off TopMetal1: $bad"
}

# GRID LAYERS
# Supply shapes lie on Metal1, Metal5 and TopMetal1 (Metal2 to Metal4 only in via stacks). TopMetal2 is the chip's.
set stray {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal5 TopMetal1}} { dict incr stray "$net_name $layer" }
        }
    }
}
result [expr {[dict size $stray] == 0}] "grid layers" "shapes off Metal1, Metal5 and TopMetal1: $stray"

# The flow's own routing settings keep signals on Metal2 to Metal5 and clocks on Metal3 to Metal5.
set settings {}
foreach script [glob flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} { lappend settings "[file tail $script]: $arguments" }
    }
    close $file
}
set wrong_settings {}
foreach setting $settings {
    if {![regexp {^\S+: -signal Metal2-Metal5 -clock Metal3-Metal5$} $setting]} { lappend wrong_settings $setting }
}
result [expr {[llength $settings] > 0 && [llength $wrong_settings] == 0}] "routing layers" \
    "[llength $settings] settings in flow/, wrong: $wrong_settings"

# SCAN
# Every flop is a mux-D scan flop whose scan enable is scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
set loose {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$master getName]
    if {[string match "sg13g2_slgcp*" $name] || [string match "sg13g2_lgcp*" $name]} continue
    incr flops
    if {$name ni {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
        lappend plain [$inst getName]
        continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
        lappend loose [$inst getName]
        continue
    }
    # Repair may buffer scan_en, so follow the buffers back to the port.
    set net [$enable getNet]
    for {set depth 0} {$net ne $scan_enable && $depth < 20} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable} { lappend loose [$inst getName] }
}
result [expr {$flops > 0 && [llength $plain] == 0}] "scan flops" "$flops flops, not scan type: [llength $plain] [lrange $plain 0 3]"
result [expr {$flops > 0 && [llength $loose] == 0}] "scan enable" "flops whose scan enable is not scan_en: [llength $loose] [lrange $loose 0 3]"

# SCAN CHAINS
# Judged only on a stitched database (make check-scan), since the chains are made after global placement.
if {[info exists ::env(SCAN_CHAINS)]} {
# Each chain is traced from its scan input port, through buffers, inverters and delay cells, from flop to flop
# over the scan inputs until it reaches its scan output port. There are 8 chains, every flop is on one, chain 7
# holds exactly the pclk flops, the clk chains 0 to 6 differ in length by at most one flop, and a synchronizer's
# first stage (stage1_q) feeds only the next stage of its own synchronizer, so that no chain ends on one.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        foreach term [$net getBTerms] {
            if {[string match "scan_out*" [$term getName]]} { lappend found [list port [$term getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_sdfrbp_*" $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set step [expr {[string match "sg13g2_inv*" $master] ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_flops {port} {
    set flops {}
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return {} }
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_sdfrbp_*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [$inst getName]
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $flops
}

set chained {}
set chain_figures {}
set broken {}
set synchronizer_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend broken "chain $chain has no scan input"
        continue
    }
    set members {}
    set net [$term getNet]
    set inversions 0
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain: [llength $loads] scan loads after [llength $members] flops"
            break
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[$object getName] in $chained || [llength $members] > $flops} {
            lappend broken "chain $chain loops at [$object getName]"
            break
        }
        lappend members [$object getName]
        lappend chained [$object getName]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$object getName]"
            break
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $end" }
    if {$inversions % 2} { lappend broken "chain $chain inverts" }
    foreach name $members next [concat [lrange $members 1 end] [list $end]] {
        if {[string match "*stage1_q*" $name] && $next ne [string map {stage1_q stage2_q} $name]} {
            lappend synchronizer_faults "$name -> $next"
        }
    }
    lappend chain_figures [llength $members]
    set chain_members($chain) $members
}
result [expr {[llength $broken] == 0 && [llength $chain_figures] == 8}] "scan chains" \
    "[llength $chain_figures] traced, lengths $chain_figures, faults: [lrange $broken 0 3]"
set clk_lengths {}
for {set chain 0} {$chain < 7} {incr chain} {
    if {[info exists chain_members($chain)]} { lappend clk_lengths [llength $chain_members($chain)] }
}
if {[llength $clk_lengths] == 7} {
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    result [expr {$shortest > 0 && $longest - $shortest <= 1}] "scan chain balance" \
        "clk chains 0 to 6 hold $shortest to $longest flops, [expr {$longest - $shortest}] apart (at most 1)"
} else {
    result 0 "scan chain balance" "[llength $clk_lengths] of 7 clk chains traced"
}
result [expr {[llength $chained] == $flops}] "scan coverage" "[llength $chained] of $flops flops on a chain"

set pclk_flops [lsort [clock_flops pclk]]
set chain_seven [expr {[info exists chain_members(7)] ? [lsort $chain_members(7)] : {}}]
result [expr {[llength $pclk_flops] > 0 && $pclk_flops eq $chain_seven}] "scan pclk chain" \
    "[llength $pclk_flops] pclk flops, chain 7 holds [llength $chain_seven] flops"
result [expr {[llength $chained] > 0 && [llength $synchronizer_faults] == 0}] "scan synchronizers" \
    "first stages not followed by their own second stage: [lrange $synchronizer_faults 0 3]"

}

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
