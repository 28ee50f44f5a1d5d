source flow/setup.tcl
source flow/diodes.tcl
read_db $build/5_3_eco.odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_thread_count 8

# SIZING ON THE ROUTED ECO
# The ECO's repair judges every net that it changes on a wire load model (EST-0027), since the extraction
# holds only the nets that were routed before it, and then the whole block is routed again. In route-7 a
# buf_1 of the placement's fanout tree on a filter select reached 271 fF after that reroute (1.35 ns, setup
# -0.635 ns), where the ECO's own timing read +0.042 ns; two drivers ended over their 300 fF limit. This stage
# extracts the rerouted block, sizes drivers and buffers the few gates that come in one drive only, which
# leaves every other net's topology as it is, and routes the block again.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $build/5_4_eco2_routed_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $::env(SPEF) > $spef
    if {[catch {exec grep -m 1 -x -q "\\*C_UNIT $scale PF" $spef}]} { error "$::env(SPEF) has no *C_UNIT 1 PF" }
    read_spef -corner $corner $spef
}
sram_hold_margin
proc report_slacks {when} {
    foreach corner {slow fast} {
        puts [format "FLOW %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $when $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
report_slacks "before sizing"
report_check_types -max_slew -max_capacitance -violators > $build/5_4_eco2_electrical_before.rpt

set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CAPACITANCE BY SIZING
# Liberty's output capacitance limit of each cell at slow (the binding corner), read from the library text.
# A driver whose load, wire and pins at 1.12 times the extraction, exceeds 80% of its limit takes the
# smallest drive of its own function that holds the load within 80%.
set lib_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set handle [open $lib_file]
set cap_limit [dict create]
set cell ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
        dict set cap_limit $cell [expr {$limit * 1e-12}]
        set cell ""
    }
}
close $handle
if {[dict size $cap_limit] < 50} { error "$lib_file: only [dict size $cap_limit] cells with a capacitance limit were read" }
set db [ord::get_db]
set clock_nets [dict create]
foreach clock_net [sta::find_all_clk_nets] { dict set clock_nets [$clock_net getName] 1 }
remove_fillers
global_route -start_incremental
set sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $cap_limit $master]} continue
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set load 0.0
    foreach scene [sta::scenes] {
        set load [expr {max($load, [$sta_net wire_capacitance $scene max] + [$sta_net pin_capacitance $scene max])}]
    }
    if {$load <= 0.8 * [dict get $cap_limit $master]} continue
    set choice ""
    foreach size {1 2 3 4 6 8 12 16} {
        if {$size <= $drive || ![dict exists $cap_limit $family$size]} continue
        if {[$db findMaster $family$size] eq "NULL"} continue
        if {$load <= 0.8 * [dict get $cap_limit $family$size]} { set choice $family$size; break }
    }
    if {$choice eq ""} {
        puts "FLOW no larger drive for [$inst getName] ($master, [format %.1f [expr {$load * 1e15}]] fF)"
        continue
    }
    puts "FLOW [$inst getName] $master to $choice for [format %.1f [expr {$load * 1e15}]] fF"
    replace_cell [$inst getName] $choice
    incr sized
}
puts "FLOW drivers sized for capacitance: $sized"

# SETUP BY SIZING
# No buffering, cloning, pin swaps or removal, so that no net changes its wires. The nets of resized cells are
# routed again below, and in a trial on route-7 the filter select's net grew from 271 to 336 fF, which cost the
# path 0.08 ns against what this repair saw; the margin covers that.
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
report_slacks "after sizing"

# WEAK DRIVERS
# Some gates come in one drive only, so sizing cannot speed one that drives a long net. On route-8 a nand4_1
# and a nand3_1 of the MBIST compare tree drove 111 fF each with up to 2.0 ns of slew (setup -0.169 ns). On the
# paths still within 0.15 ns of failing, such a gate whose output slew exceeds 0.6 ns gets a buf_8 beside it,
# which drives the net's loads, and sizing runs again.
set weak [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.15] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set inst [$iterm getInst]
        if {[dict exists $clock_nets [$net getName]] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family drive]} continue
        set larger 0
        foreach size {2 3 4 6 8 12 16} {
            if {$size > $drive && [$db findMaster $family$size] ne "NULL"} { set larger 1 }
        }
        if {$larger || [get_property $pin slew_max] <= 0.6} continue
        dict set weak [$net getName] $pin
    }
}
set dbu [$block getDbUnitsPerMicron]
dict for {name pin} $weak {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # insert_buffer hands the net, under its name, to the new buffer beside the driver and drops the net's
    # extracted parasitics, so that repair would judge its wire as free (in a trial on route-8 the worst path
    # read +0.154 ns here and -0.033 ns once routed). The net keeps its extracted wire capacitance as a load.
    set net [get_nets -of_objects $pin]
    regsub -all {[][]} [get_full_name $net] {\\&} net_pattern
    with_output_to_variable net_report [list report_net -corner slow -digits 5 $net_pattern]
    # The report gives one value, or the least and the most over the corners; the most is taken.
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $net_report -> wire_cap wire_max]} {
        error "no wire capacitance for net $name: $net_report"
    }
    if {$wire_max ne ""} { set wire_cap [expr {max($wire_cap, $wire_max)}] }
    puts "FLOW weak driver [get_full_name $pin] ([format %.2f [get_property $pin slew_max]] ns, wire $wire_cap pF) gets a buf_8"
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list $x $y] -buffer_name weak_driver_buffer
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_buf_8"} {
        error "net $name is not driven by its new buffer"
    }
    set_load $wire_cap $net
}
puts "FLOW weak drivers buffered: [dict size $weak]"
if {[dict size $weak]} {
    repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_vt_swap -skip_crit_vt_swap
    report_slacks "after weak drivers"
}

# HOLD CELLS ON SETUP PATHS
# Hold repair before routing sized its delay cells on estimated wires, and some serve a register output that
# also starts a setup-critical path. Each delay cell on a path within 0.4 ns of failing steps down to the next
# shorter delay cell while every hold path through it keeps the hold margin. The 0.4 ns is twice what the full
# route below cost the worst path in a trial on route-8's database (+0.154 ns before it, -0.033 ns after, with
# the delay cell of that path counted in both).
set hold_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set trimmed 0
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate4sd*_1"] {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $out slack_max] >= 0.4} continue
    set name [get_full_name $inst]
    set from [get_property $inst ref_name]
    set kept $from
    foreach shorter [lrange $hold_steps [expr {[lsearch -exact $hold_steps $from] + 1}] end] {
        replace_cell $name $shorter
        if {[get_property $out slack_min] < 0.08} {
            replace_cell $name $kept
            break
        }
        set kept $shorter
    }
    if {$kept ne $from} {
        puts "FLOW hold cell $name $from to $kept: setup [format %.3f [get_property $out slack_max]] ns,\
            hold [format %.3f [get_property $out slack_min]] ns"
        incr trimmed
    }
}
puts "FLOW hold cells shortened on setup paths: $trimmed"
report_slacks "after hold cells"

# HOLD
# Larger drivers are faster, so hold is repaired again with the first ECO's margin, which its full route has
# kept (route-7, route-8). A margin of 0.15 ns took about 1,300 delay cells on route-8's block. Without a
# setup margin, in a trial on route-8's database, this repair put a dlygate4sd3_1 (1.11 ns at slow) where
# covariance_q[129] feeds an SRAM data input and the filter's partial_q[4][24] through one buffer, and that path
# ended at -0.033 ns once routed. The repair now keeps the setup margin of the sizing above.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {[sta::worst_slack -corner fast -min] < 0.08} {
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.15
    report_slacks "after hold repair"
}

# Buffers that repair put ahead of an SRAM pin, or behind its output, take the pin off its diode's net
# (flow/diodes.tcl).
insert_macro_diodes

# Changed cells are legalized with the others locked.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# A diode that legalization pushed out of its pin's reach gets another one.
place_macro_diodes
check_placement -verbose
puts "FLOW ECO2: [llength $changed] cells new or resized"

global_route -end_incremental -congestion_report_file $build/5_4_eco2_congestion.rpt

# FULL ROUTE
# An incremental route over the old wires took up every clock trunk again: with the trunk rule on it moved
# clock arrivals by up to 0.1 ns and left pclk short of its port (trial on route-7), and with the rule taken
# off it laid 451 of 452 trunks at the default width and left two clock nets in pieces (route-8). Routing
# those two again with the rule on, in the database of a trial on route-8, left 154 nets open. So every signal
# wire is removed and the block is routed again from the guides, as in the ECO, whose full routes have had no
# opens. The sizing above repairs to
# 0.15 ns to cover the difference between the two routes.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "FLOW ECO2: wires removed from $removed nets"

# OPEN NETS
# The incremental routes left pclk short of its port and two clock nets in pieces, which only sign-off's LVS
# found (route-8). After each route the shapes of every net are joined where they overlap on a common layer (a via on both of its layers, a terminal
# on any), and a net whose terminals fall in more than one piece is open. Open nets are routed again from
# their guides.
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

set route_args [list -output_drc $build/5_4_eco2_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $build/5_4_eco2_antennas.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
}
for {set pass 1} {1} {incr pass} {
    set open [open_nets $block]
    puts "FLOW ECO2 route pass $pass: [llength $open] open nets[expr {[llength $open] ? ": [join [lrange [lmap net $open { $net getName }] 0 9]]" : ""}]"
    if {![llength $open]} break
    if {$pass == 3} { error "nets still open after three routes" }
    foreach net $open {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_args
}
set violations [check_antennas -report_file $build/5_4_eco2_antennas.rpt]
puts "FLOW ECO2 antenna repair rounds: $rounds, nets still in violation: $violations"
if {![design_is_routed]} {
    error "the design has unrouted nets after the second ECO"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
check_macro_diodes
write_db $build/5_4_eco2.odb
