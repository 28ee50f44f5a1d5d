source flow/setup.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS
# Placement leaves a tie cell beside every tied pin, 7,999 tie-high cells and 4.4% of the cell area in route-6.
# The tie cells within a 40 um tile are merged into groups of up to 8 loads, the kit's fanout limit. This runs
# before the timing graph is built: removing the cells in the placement session, after repair_tie_fanout,
# stopped the next repair with ORD-2008.
set tile [expr {40.0 * $dbu}]
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set tiles [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [[$inst findITerm $port] getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] [list $x $inst]
    }
    set before 0
    set merged 0
    dict for {key entries} $tiles {
        set keeper ""
        foreach entry [lsort -integer -index 0 $entries] {
            set inst [lindex $entry 1]
            set net [[$inst findITerm $port] getNet]
            if {[llength [$net getBTerms]]} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            incr before
            if {$keeper eq "" || $keeper_loads + [llength $loads] > 8} {
                set keeper $net
                set keeper_loads [llength $loads]
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $keeper
            }
            incr keeper_loads [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr merged
        }
    }
    puts "FLOW $master_name cells: $before, merged into others: $merged"
}

design_settings
read_constraints $::env(SDC_FUNC)

# CLOCK DOMAINS
# Each scan flop belongs to the clock port whose net reaches its clock pin through buffers, inverters and
# clock gates.
proc clock_sinks {port} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_sdfrbp_*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

set pclk_flops [clock_sinks pclk]
set clk_flops [clock_sinks clk]
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrbp_*" [[$inst getMaster] getName]]} { incr flop_count }
}
if {[llength $pclk_flops] + [llength $clk_flops] != $flop_count} {
    error "$flop_count scan flops, but [llength $clk_flops] on clk and [llength $pclk_flops] on pclk"
}

# ORDER BY PLACEMENT
# The clk flops are ordered along one serpentine over the core, in east-west bands whose height keeps the
# band sweeps and the steps inside a band about equal in length, and cut into chains 0 to 6 of equal length.
# Band sweeps cross macro rows on Metal5, which is free over the macros. The pclk flops form chain 7 alone.
# A synchronizer's second stage follows its first stage on the chain, so that the first stage feeds nothing
# else and never ends a chain.
proc second_stage {inst} {
    set name [$inst getName]
    if {![string match "*stage1_q*" $name]} { return "" }
    set partner [[ord::get_db_block] findInst [string map {stage1_q stage2_q} $name]]
    if {$partner eq "NULL"} { error "no second stage for $name" }
    return $partner
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops band} {
    set followers {}
    foreach inst $flops {
        set partner [second_stage $inst]
        if {$partner ne ""} { lappend followers $partner }
    }
    set keyed {}
    foreach inst $flops {
        if {$inst in $followers} continue
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set position [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {-$row}] $position $inst]
    }
    set units {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        set partner [second_stage $inst]
        lappend units [expr {$partner eq "" ? [list $inst] : [list $inst $partner]}]
    }
    return $units
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set band [expr {round(sqrt(3.0 * $core_area / [llength $clk_flops]))}]
set clk_units [serpentine $clk_flops $band]
set pclk_units [serpentine $pclk_flops [expr {round(20.0 * $dbu)}]]

set chains {}
set members {}
set assigned 0
foreach unit $clk_units {
    lappend members {*}$unit
    incr assigned [llength $unit]
    if {[llength $chains] < 6 && $assigned >= round(([llength $chains] + 1) * [llength $clk_flops] / 7.0)} {
        lappend chains $members
        set members {}
    }
}
lappend chains $members
set members {}
foreach unit $pclk_units { lappend members {*}$unit }
lappend chains $members

# STITCHING
# The RTL ties every scan output to the block's constant-low net, so each port gets a net of its own, driven
# by a buffer beside the last flop of its chain. Each scan input then feeds the first flop, and each flop's
# output feeds the scan input of the next, in place of its own output.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"]
        $q connect $net
    }
    return [$q getNet]
}

# A hop longer than 100 um gets a buffer beside the flop that drives it. The functional net then carries the
# buffer's input, not the hop's wire: an unbuffered 830 um hop put 391 fF on a divider register's critical net
# (route-5 global route), and 31 hops are longer than 400 um.
set hop_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set hop_buffers 0
set chain_file [open $build/scan_chains.txt w]
set chain 0
foreach members $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }

    # The port buffers were placed before the chains existed, so each scan input gets its buffer here.
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm X] connect $previous
    set pin_box [$port getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 10 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    set previous_inst ""
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        if {$previous_inst ne ""} {
            lassign [centre $previous_inst] from_x from_y
            lassign [centre $inst] to_x to_y
            if {abs($to_x - $from_x) + abs($to_y - $from_y) > $hop_reach} {
                set hop_buffer [odb::dbInst_create $block $buffer_master "scan_hop_buffer_$hop_buffers"]
                set hop_net [odb::dbNet_create $block "scan_hop_$hop_buffers"]
                [$hop_buffer findITerm A] connect $previous
                [$hop_buffer findITerm X] connect $hop_net
                $hop_buffer setLocation $from_x $from_y
                $hop_buffer setPlacementStatus PLACED
                set previous $hop_net
                incr hop_buffers
            }
        }
        $scan_input connect $previous
        set previous [output_net $inst]
        set previous_inst $inst
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    if {[$tie_net getName] eq [$port getName]} {
        $tie_net rename constant_low
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [centre [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "FLOW scan chain $chain: [llength $members] flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
    set position 0
    foreach inst $members {
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }
    incr chain
}
close $chain_file
puts "FLOW scan hops buffered: $hop_buffers"

# A tie cell left without a load goes with its net.
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} continue
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    }
    if {$loads == 0 && [llength $ties]} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}
global_connect

# REPAIR
# Scan inputs and outputs now run to the north edge, so their long nets need buffers, and scan_en a buffer tree
# for its 7,990 loads.
estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/3_1_scan.odb
